source flow/corners.tcl
read_db $::env(FLOW_BUILD)/8_repair_timing.odb
read_modes 1
source $platform/setRC.tcl
source flow/settings.tcl
source flow/repair_limits.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# capacity
# Over each SRAM only Metal5 may carry signals: Metal1 to Metal3 are the macro's own obstructions, and
# Metal4, where only its supply pins stand, is closed here. Every lane net bound north then climbs the
# channel between the context pairs on Metal2 and Metal4, and the via stacks under the TopMetal1 straps
# narrow it further, so the vertical layers keep little in reserve.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] \
    -layer Metal4 -adjustment 1.0
}

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_BUILD)/9_congestion.rpt -verbose

# timing on the global routes
# The repaired netlist is routed anew rather than by increments, which here left overflow near the
# channel mouth that a whole route clears.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $register_hold_margin
detailed_placement
global_route -congestion_report_file $::env(FLOW_BUILD)/9_congestion.rpt -verbose

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $::env(FLOW_BUILD)/9_antennas.rpt

estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts [format "global route %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_design_area

write_db $::env(FLOW_BUILD)/9_global_route.odb
write_def $::env(FLOW_BUILD)/9_global_route.def
write_guides $::env(FLOW_BUILD)/9_global_route.guide
