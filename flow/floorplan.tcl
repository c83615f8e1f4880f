source flow/libraries.tcl
source flow/views.tcl
read_verilog $::env(NETLIST)
link_design taranto_ocm
read_sdc constraints/func.sdc
source flow/settings.tcl
source flow/outline.tcl

# outline
# The core corner lies on the row and site grid from the die origin (30.24 um steps), and the die side is a
# whole micron, which the 1 um pad fillers need. The core therefore stands up to half a micron off the
# die's centre, and the gap to the pads grows by up to 30 um.
set core_low [expr {30.24 * ceil(($pad_offset + $pad_depth + $ring_gap) / 30.24)}]
set core_high [expr {$core_low + $core_side}]
set die_side [expr {ceil($core_high + $core_low)}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_side $die_side" -core_area "$core_low $core_low $core_high $core_high"

# Tracks follow the cells' own grid (0.48 um across, 0.42 um up) from the core origin on the signal layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 \
    -x_offset [expr {fmod($core_low, 0.48)}] -y_offset [expr {fmod($core_low, 0.42)}]
}
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46
make_tracks TopMetal2 -x_pitch 4.0 -y_pitch 4.0 -x_offset 2.0 -y_offset 2.0

source flow/pads.tcl
source flow/macros.tcl

# rows stop short of every macro by its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/keepout.tcl
source flow/ties.tcl

write_db $::env(FLOW_BUILD)/1_floorplan.odb
write_def $::env(FLOW_BUILD)/1_floorplan.def
