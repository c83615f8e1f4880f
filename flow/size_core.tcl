source flow/libraries.tcl
source flow/views.tcl
read_verilog $::env(NETLIST)
link_design taranto_ocm

# cell and macro area of the synthesized netlist, pads excluded
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The side is a whole number of 30.24 um steps, so the core holds whole rows (3.78 um) and whole sites
# (0.48 um) in both directions. Below the two context SRAMs side by side with the 104 um clock channel the
# floorplan does not fit, so that sets the least side.
source flow/settings.tcl
set step 30.24
set least [expr {2 * 702.83 + 104.0}]
set wanted [expr {sqrt(($cell_area + $macro_area) / $target_utilization)}]
set side [expr {$step * max(round($wanted / $step), ceil($least / $step))}]
set utilization [expr {($cell_area + $macro_area) / ($side * $side)}]
puts [format "cells %.0f um2, macros %.0f um2, side for 52%%: %.1f um, chosen %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $wanted $side [expr {100 * $utilization}]]

set out [open flow/outline.tcl w]
puts $out [format "# %.0f um2 of cells and %.0f um2 of macros give %.1f%% in this core" $cell_area $macro_area [expr {100 * $utilization}]]
puts $out [format "set core_side %.2f" $side]
puts $out [format "set synthesis_utilization %.4f" $utilization]
close $out
