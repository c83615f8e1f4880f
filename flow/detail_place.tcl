source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/4_global_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# The regions shape global placement only. The legalizer would keep every other cell out of them, and the
# tree and repair buffers of their nets would crowd the channels between them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(FLOW_BUILD)/5_detail_place.odb
write_def $::env(FLOW_BUILD)/5_detail_place.def
write_verilog $::env(FLOW_BUILD)/5_detail_place.v
