# SRAM placement in core coordinates. Each SRAM keeps its distance to its own core edge, so the arrangement
# follows the core size, and its pin edge faces the logic that it serves.
proc snap {value step direction} {
  expr {$step * ($direction eq "up" ? ceil($value / $step - 1e-9) : floor($value / $step + 1e-9))}
}

set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

# find the wrapper instances by query
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_context_[ab][01]|u_snapshot_[ab]|u_results)} [$inst getName] -> role]} {
    dict set macros $role $inst
  }
}
if {[dict size $macros] != 7} {
  error "expected the seven SRAM wrappers, found [dict keys $macros]"
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]
}
lassign [size_of [dict get $macros u_context_a0]] context_width context_height
lassign [size_of [dict get $macros u_snapshot_a]] snapshot_width snapshot_height
lassign [size_of [dict get $macros u_results]] results_width results_height

# context pairs: 60 um above the south edge, the lane between the two halves, flush with the west and east edges
set context_x_east [snap [expr {$core_side - $context_width}] $site_width down]
set half0_y [snap 60.0 $row_height up]
set half1_y [snap [expr {$half0_y + $context_height + 100.0}] $row_height up]

# snapshots: A along the west edge above its contexts, B along the east edge 40 um below the kept-out corner
set snapshot_a_y [snap [expr {$half1_y + $context_height + 40.0}] $row_height up]
set snapshot_b_x [snap [expr {$core_side - $snapshot_width}] $site_width down]
set snapshot_b_y [snap [expr {$core_side - $keepout_side - 40.0 - $snapshot_height}] $row_height down]

# results: flush with the north edge, 10 um west of the kept-out corner
set results_x [snap [expr {$core_side - $keepout_side - 10.0 - $results_width}] $site_width down]
set results_y [snap [expr {$core_side - $results_height}] $row_height down]

set placements [list \
  u_context_a0 0.0              $half0_y      MX   \
  u_context_a1 0.0              $half1_y      R0   \
  u_context_b0 $context_x_east  $half0_y      R180 \
  u_context_b1 $context_x_east  $half1_y      MY   \
  u_snapshot_a 0.0              $snapshot_a_y MX   \
  u_snapshot_b $snapshot_b_x    $snapshot_b_y R0   \
  u_results    $results_x       $results_y    R0   ]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_box [$block getCoreArea]
foreach {role x y orientation} $placements {
  set inst [dict get $macros $role]
  $inst setOrient $orientation
  $inst setLocation [expr {[$core_box xMin] + round($x * $dbu)}] [expr {[$core_box yMin] + round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%-13s %-4s at %8.2f %8.2f (core)" $role $orientation $x $y]
}

