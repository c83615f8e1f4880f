source flow/corners.tcl
read_db $::env(ECO_INPUT).odb
read_modes 1
source $platform/setRC.tcl
source flow/settings.tcl
source flow/repair_limits.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]

# sign-off's extraction of the routed layout
# The flow's own extraction is nominal, while sign-off times the slow corner on wires 12% heavier and the
# fast one on wires 12% lighter, so the last slew, load and slack misses show only on its parasitics.
set parasitics $::env(ECO_PARASITICS)
foreach {scene corner} {func_slow slow_1p08V_125C shift_slow slow_1p08V_125C func_fast fast_1p32V_m40C shift_fast fast_1p32V_m40C} {
  read_spef -corner $scene $parasitics/$corner.spef
}

proc report_scenes {step} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $step $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}
report_scenes routed

# cells and connections ahead of the repair
proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

set cells_before [cell_state]
set pins_before [net_pins]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# cells of release 1.3
# They keep their places and sizes, so the repair works with new buffers and with the cells of the change.
set frozen [dict create]
set record [open $::env(ECO_FROZEN)]
while {[gets $record name] >= 0} {
  dict set frozen $name 1
}
close $record
set status_before [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
  }
}

# repair on the routed layout
# The nets that the repair routes again get new wires, so slew and load keep a margin below their limits.
remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -hold -hold_margin $register_hold_margin
report_scenes repaired
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [dict get $status_before [$inst getName]]
  }
}

# Every net whose pins changed, or whose cells were resized or moved, is routed again.
set cells_after [cell_state]
set pins_after [net_pins]
set changed [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set changed $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $changed] cells new, resized or moved, $rerouted nets routed again"
set start_cells $frozen
source flow/eco_handoff.tcl
