# the hand-off views timed on their own: one corner's Liberty, the netlist, that corner's SPEF and each
# mode's constraints
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set spef $out/taranto_ocm_$corner.spef
if {[info exists ::env(VIEWS_TIMING_SPEF)]} {
  set spef $::env(VIEWS_TIMING_SPEF)
}
eval [exec python3 flow/handoff_lists.py $::env(VIEWS_CONFIG) tcl]
set libraries [dict get $view_corners $corner liberty]
foreach file $libraries {
  read_liberty $file
}
read_verilog $out/taranto_ocm_logic.v
link_design taranto_ocm
read_spef -name wires $spef

foreach mode [dict keys $view_modes] {
  set_mode $mode
  read_sdc -mode $mode $out/taranto_ocm_$mode.sdc
  define_scene $mode -mode $mode -liberty $libraries -spef wires
}
foreach mode [dict keys $view_modes] {
  set_mode $mode
  puts [format "views timing: mode %s corner %s period %.3f setup %.4f hold %.4f spef %s" $mode $corner \
    [get_property [get_clocks clk] period] [worst_slack -max -scene $mode] [worst_slack -min -scene $mode] \
    [file tail $spef]]
}
