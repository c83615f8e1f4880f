# LEF views for a session that starts from a DEF rather than a database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
foreach view {sg13g2_stdcell sg13g2_io bondpad_70x70} {
  read_lef -library $platform/lef/$view.lef
}
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set view $platform/lef/$master.lef
  if {![file exists $view]} {
    set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
  }
  read_lef -library $view
}
