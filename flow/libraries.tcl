# Views come from the flow's platform, as sign-off reads them, and from the kit for the SRAMs that the
# platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc sram_view {master folder suffix} {
  set own $::platform/$folder/$master$suffix
  if {[file exists $own]} {
    return $own
  }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$folder/$master$suffix
}

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty [sram_view $master lib _slow_1p08V_125C.lib]
}
