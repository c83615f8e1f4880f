source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/2_scan.odb

# supply nets of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring lies in the gap between core and pads. It is fed from the pad ring's own core supply rails,
# which the twelve core supply pads drive. TopMetal2 lines wider than 5 um keep 5 um apart, so the ring
# spacing is 5 um and the straps stay 4 um wide.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {8.0 8.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grids
# Their supply pins run upright on Metal4, VDD! over the periphery (the 39 to 47 um at the pin edge) and
# VDDARRAY! over the array. Metal5 straps at a 25 um pitch cross both parts with each net and reach up to
# the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 25.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# pad feeds and the TopMetal2 wide-line rule
# The feeds from the pad ring to the core ring follow the pieces of the pads' supply rails, and near some
# pads two of them run side by side less than 5 um apart. The narrower of such a pair goes, with its vias,
# which leaves each pad joined by its other feeds.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
set feeds {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
        lappend feeds $box
      }
    }
  }
}
set removed {}
foreach first $feeds {
  foreach second $feeds {
    if {$first eq $second || $first in $removed || $second in $removed} continue
    if {min([$first getDX], [$first getDY]) <= $wide && min([$second getDX], [$second getDY]) <= $wide} continue
    set x_gap [expr {max([$second xMin] - [$first xMax], [$first xMin] - [$second xMax])}]
    set y_gap [expr {max([$second yMin] - [$first yMax], [$first yMin] - [$second yMax])}]
    set x_run [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    set y_run [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {!(($y_gap > 0 && $y_gap < $wide && $x_run > $run) || ($x_gap > 0 && $x_gap < $wide && $y_run > $run))} continue
    set narrow [expr {min([$first getDX], [$first getDY]) < min([$second getDX], [$second getDY]) ? $first : $second}]
    lappend removed $narrow
  }
}
foreach feed $removed {
  foreach box [[$feed getSWire] getWires] {
    if {[$box isVia] && [$box xCenter] > [$feed xMin] && [$box xCenter] < [$feed xMax]
        && [$box yCenter] > [$feed yMin] && [$box yCenter] < [$feed yMax]} {
      odb::dbSBox_destroy $box
    }
  }
  odb::dbSBox_destroy $feed
}
puts "pad feeds: [llength $feeds], [llength $removed] removed for TopMetal2 spacing"

write_db $::env(FLOW_BUILD)/3_pdn.odb
write_def $::env(FLOW_BUILD)/3_pdn.def
