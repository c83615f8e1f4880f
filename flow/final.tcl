source flow/corners.tcl
read_db $::env(FLOW_BUILD)/11_eco_3.odb
read_modes 1
source $platform/setRC.tcl

# hand-off views, written ahead of extraction, which drops the router's patches
set final $::env(FLOW_BUILD)/final
file mkdir $final
write_def $final/taranto_ocm.def
write_verilog $final/taranto_ocm.v
write_db $final/taranto_ocm.odb

# timing on extracted wires, each corner with its own capacitance
source flow/extraction.tcl
foreach {corner rc} {slow max fast min} {
  extract_corner $platform/rcx_patterns.rules [dict get $rc_capacitance_scale $rc] $final/taranto_ocm_$corner.spef
  read_spef -name ${corner}_wires $final/taranto_ocm_$corner.spef
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef ${corner}_wires
  }
}
# the bus plan times the slow corner
file copy -force $final/taranto_ocm_slow.spef $final/taranto_ocm.spef

set report [open $::env(FLOW_BUILD)/11_final_timing.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $report [format "%s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# clock latency and skew at the registers of each clock, slow corner of the functional mode
foreach clock {clk adc_a_dclk adc_b_dclk spi_sclk} {
  set arrivals [lmap pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  puts $report [format "%s: %d register clock pins, latency %.3f to %.3f ns, mean %.3f ns" $clock [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# insertion at each clock gate and at the registers behind it
proc clock_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pins {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins [string map {\\ \\\\} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set gate [string map {\\ \\\\} [$inst getName]]
  set arrivals [lmap pin [clock_sinks [[$inst findITerm GCLK] getNet]] { get_property [get_pins $pin] arrival_max_rise }]
  # a spare gate whose flop was taken for a change clocks nothing
  if {![llength $arrivals]} {
    puts $report [format "gate %s: clock %.3f ns, no registers" [$inst getName] [get_property [get_pins $gate/CLK] arrival_max_rise]]
    continue
  }
  puts $report [format "gate %s: clock %.3f ns, %d registers %.3f to %.3f ns" [$inst getName] \
    [get_property [get_pins $gate/CLK] arrival_max_rise] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [[ord::get_db_block] getCoreArea]
puts $report [format "cells %d, cell area %.0f um2, %.1f%% of the core with the SRAMs" $cells $area \
  [expr {100 * ($area + 734760.0) / ([$core dx] * [$core dy] / 1e6)}]]
close $report

report_clock_skew -scenes func_slow >> $::env(FLOW_BUILD)/11_final_timing.txt
report_checks -path_delay max -group_path_count 3 -scenes func_slow -digits 3 >> $::env(FLOW_BUILD)/11_final_timing.txt
report_checks -path_delay min -group_path_count 3 -scenes shift_slow -digits 3 >> $::env(FLOW_BUILD)/11_final_timing.txt
