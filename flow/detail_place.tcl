source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/4_global_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_BUILD)/5_detail_place.odb
write_def $::env(FLOW_BUILD)/5_detail_place.def
write_verilog $::env(FLOW_BUILD)/5_detail_place.v
