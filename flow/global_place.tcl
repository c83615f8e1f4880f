source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/3_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use
source flow/regions.tcl

# Placement is not timing-driven. Its repair added 30,700 um2 of buffers for limits that the repair after the
# tree meets anyway, and on release 1.2's netlist the global-route stage then held 393 more cells and 0.48 ns
# less setup slack than without it (runs r25 and r26).
global_placement -routability_driven -density $placement_density

write_db $::env(FLOW_BUILD)/4_global_place.odb
write_def $::env(FLOW_BUILD)/4_global_place.def
write_verilog $::env(FLOW_BUILD)/4_global_place.v
