source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/3_pdn.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use
source flow/regions.tcl

global_placement -timing_driven -routability_driven -density $placement_density

write_db $::env(FLOW_BUILD)/4_global_place.odb
write_def $::env(FLOW_BUILD)/4_global_place.def
write_verilog $::env(FLOW_BUILD)/4_global_place.v
