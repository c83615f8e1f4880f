lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
source flow/libraries.tcl
read_lef -tech $platform/lef/sg13g2_tech.lef

# Pads would otherwise serve as buffers. Scan flops come in later by swapping, so synthesis maps plain ones.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

set_thread_count 6
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top taranto_ocm {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/taranto_ocm.v

# standard cells apart from buffers and ties, the count that the plan sizes
set counts {all 0 logic 0}
set areas {all 0.0 logic 0.0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $master] || [string match RM_IHPSG13_* $master]} continue
  set area [get_property $cell area]
  dict incr counts all
  dict set areas all [expr {[dict get $areas all] + $area}]
  if {[regexp {^sg13g2_(buf|tie)} $master]} continue
  dict incr counts logic
  dict set areas logic [expr {[dict get $areas logic] + $area}]
}
set summary [open $out_dir/summary.txt w]
puts $summary [format "standard cells %d, area %.0f um2" [dict get $counts all] [dict get $areas all]]
puts $summary [format "without buffers and ties %d, area %.0f um2" [dict get $counts logic] [dict get $areas logic]]
close $summary
