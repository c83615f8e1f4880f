source flow/corners.tcl
read_db $::env(FLOW_BUILD)/7_clock_tree.odb
read_modes 1
source $platform/setRC.tcl
source flow/settings.tcl
source flow/repair_limits.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use

proc report_scenes {step} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $step $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

estimate_parasitics -placement
report_scenes tree

# repair at both corners in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
improve_placement
repair_timing -hold -hold_margin $register_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes repaired
report_design_area

write_db $::env(FLOW_BUILD)/8_repair_timing.odb
write_def $::env(FLOW_BUILD)/8_repair_timing.def
write_verilog $::env(FLOW_BUILD)/8_repair_timing.v
