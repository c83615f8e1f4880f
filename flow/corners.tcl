# Repair and the final timing see both modes at the slow and the fast corner in one session, each corner
# with the SRAMs' own views.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc sram_view {master folder suffix} {
  set own $::platform/$folder/$master$suffix
  if {[file exists $own]} {
    return $own
  }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$folder/$master$suffix
}

set corner_libraries {}
foreach {corner cells pads srams} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set files [list $platform/lib/sg13g2_stdcell_$cells.lib $platform/lib/sg13g2_io_$pads.lib]
  foreach master $sram_masters {
    lappend files [sram_view $master lib _$srams.lib]
  }
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

# one scene for each mode and corner
foreach mode {func shift} {
  set_mode $mode
  dict for {corner files} $corner_libraries {
    define_scene ${mode}_$corner -mode $mode -liberty $files
  }
}
set_mode func

# both modes' constraints; behind a built tree every clock is propagated in each mode
proc read_modes {tree_built} {
  foreach mode {func shift} {
    read_sdc -mode $mode constraints/$mode.sdc
    if {$tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}
