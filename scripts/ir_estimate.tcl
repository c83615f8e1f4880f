source flow/libraries.tcl
read_db $::env(IR_DATABASE)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(IR_OUT)
file mkdir $out

# power estimate
# No workload activity exists before routing, so every signal toggles in one clock cycle out of ten and
# the clocks run at their periods. The pads draw their own current from the pad ring, so the board loads
# are taken off the outputs. Before the clock tree is built each clock gate drives all its sinks and draws
# their switching current at one spot, which overstates the drop and the current density next to it.
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.1}]
set_power_activity -global -activity $activity -duty 0.5
set_load 0.0 [all_outputs]
report_power > $out/power.txt

# sources at the core supply pads
# The floorplan lists each core supply pad's feed point on its straps. The analysis takes its sources on
# TopMetal2, so a pad whose straps run on TopMetal1 is fed where they meet the ring.
foreach {net_name volts} {VDD 1.08 VSS 0.0} {
  set channel [open $out/$net_name.sources w]
  set feeds [open $::env(IR_SOURCES)]
  set lines [split [string trim [read $feeds]] "\n"]
  close $feeds
  set count 0
  foreach line $lines {
    lassign $line net pad layer x y top_x top_y width
    if {$net ne $net_name} continue
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" $top_x $top_y [expr {min($width, 10.0)}] $volts]
    puts [format "source %s %s at %.1f %.1f um (%s at %.1f %.1f)" $net_name $pad $top_x $top_y $layer $x $y]
    incr count
  }
  close $channel
  if {$count != 6} {
    puts "FAIL ir: $count feed points of $net_name in $::env(IR_SOURCES), expected 6"
    exit 1
  }

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $out/$net_name.sources -enable_em -em_outfile $out/$net_name.em.csv \
    -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
}
