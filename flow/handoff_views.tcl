set database build/flow/final/taranto_ocm.odb
if {[info exists ::env(VIEWS_DATABASE)]} {
  set database $::env(VIEWS_DATABASE)
}
set out build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set out $::env(VIEWS_DIR)
}
set config signoff/taranto_ocm.toml
if {[info exists ::env(VIEWS_CONFIG)]} {
  set config $::env(VIEWS_CONFIG)
}

# modes and corners as sign-off reads them, the main mode first
eval [exec python3 flow/handoff_lists.py $config tcl]
set main_mode [lindex [dict keys $view_modes] 0]

# Each corner's views are written in a session of its own, with only that corner's libraries loaded, so
# that no view can take another corner's delays.
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  if {![dict exists $view_corners $corner]} {
    error "no corner $corner in $config"
  }
  foreach file [dict get $view_corners $corner liberty] {
    read_liberty $file
  }
  read_db $database

  # parasitics at the corner's capacitance, as sign-off times the corner
  set rules [dict get $view_corners $corner rules]
  set channel [open $rules]
  set models [regexp -all -line {^DensityModel \d+} [read $channel]]
  close $channel
  if {$models != 1} {
    error "$rules holds $models models, where one nominal model is scaled for each corner"
  }
  source flow/extraction.tcl
  set rc [dict get $view_corners $corner rc]
  if {![dict exists $rc_capacitance_scale $rc]} {
    error "corner $corner takes the RC $rc, which has no capacitance scale"
  }
  extract_corner $rules [dict get $rc_capacitance_scale $rc] $out/taranto_ocm_$corner.spef
  file delete $out/taranto_ocm_$corner.rules
  read_spef $out/taranto_ocm_$corner.spef

  # timing model of the main mode
  # write_timing_model counts the clock port's driving cell into every arc that the clock times, so the
  # model is written from the constraints without set_driving_cell.
  set model_sdc $out/logs/${main_mode}_model.sdc
  exec python3 flow/handoff_lists.py $config sdc $main_mode --without set_driving_cell > $model_sdc
  read_sdc $model_sdc
  puts [format "views: %s mode %s, setup wns %.3f ns, hold wns %.3f ns" $corner $main_mode \
    [worst_slack -max] [worst_slack -min]]
  write_timing_model -library_name taranto_ocm_$corner -cell_name taranto_ocm $out/taranto_ocm_$corner.lib
} else {
  # The constraints name cells of the libraries, which any one corner gives.
  foreach file [dict get $view_corners [lindex [dict keys $view_corners] 0] liberty] {
    read_liberty $file
  }
  read_db $database

  # abstract
  write_abstract_lef $out/taranto_ocm.lef

  # netlists with and without physical cells
  write_verilog $out/taranto_ocm.v
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set type [$master getType]
      if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER} || [string match ENDCAP* $type]} {
        lappend physical [$master getName]
      }
    }
  }
  puts "views: physical masters left out of taranto_ocm_logic.v: [lsort $physical]"
  write_verilog -remove_cells $physical $out/taranto_ocm_logic.v

  # constraints of each mode, read back to see that they apply to this layout
  foreach mode [dict keys $view_modes] {
    exec python3 flow/handoff_lists.py $config sdc $mode > $out/taranto_ocm_$mode.sdc
    set_mode $mode
    read_sdc -mode $mode $out/taranto_ocm_$mode.sdc
  }
}
