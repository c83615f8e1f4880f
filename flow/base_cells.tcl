source flow/corners.tcl
read_db $::env(BASE_START).odb
source $platform/setRC.tcl
source flow/settings.tcl
source flow/base_settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set spacing [expr {round($site_spacing * $dbu)}]

proc um {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

proc is_filler {inst} {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

# state of revision 1
set start_cells [dict create]
set pins_before [dict create]
set wired_before [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set start_cells [$inst getName] 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# routing capacity as in the frozen flow's global route
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] \
    -layer Metal4 -adjustment 1.0
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set status_before [dict create]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# rows
set rows [dict create]
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}
set row_origin [$core yMin]

# areas no new cell may enter: the kept-out corner, each SRAM with its halo, everything outside the core
set keepout_box [list [expr {[$core xMax] - round($keepout_side * $dbu)}] [expr {[$core yMax] - round($keepout_side * $dbu)}] \
  [$core xMax] [$core yMax]]
set forbidden [list $keepout_box]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend forbidden [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc allowed {box} {
  lassign $box x0 y0 x1 y1
  if {$x0 < [$::core xMin] || $y0 < [$::core yMin] || $x1 > [$::core xMax] || $y1 > [$::core yMax]} {
    return 0
  }
  foreach area $::forbidden {
    if {[overlaps $box $area]} {
      return 0
    }
  }
  return 1
}

# free gaps of each row, where only filler stands
set taken [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [is_filler $inst]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps [dict create]
dict for {y row} $rows {
  lassign $row row_x0 row_x1
  set x $row_x0
  set found {}
  set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
    lassign $span start end
    if {$start > $x} {
      lappend found [list $x $start]
    }
    set x [expr {max($x, $end)}]
  }
  dict set gaps $y $found
}

# signal shapes on Metal1 and Metal2, by row
# Wires, the router's patches and the pads of every via, those on a neighbour's pin included.
set shapes [dict create]
set tile [expr {20 * $dbu}]
proc add_shape {layer x0 y0 x1 y1} {
  if {$layer ni {Metal1 Metal2}} return
  set first [expr {($y0 - $::spacing - $::row_origin) / $::row_height}]
  set last [expr {($y1 + $::spacing - $::row_origin) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    for {set column [expr {($x0 - $::spacing) / $::tile}]} {$column <= ($x1 + $::spacing) / $::tile} {incr column} {
      dict lappend ::shapes $layer,$index,$column [list $x0 $y0 $x1 $y1 $::shape_net]
    }
  }
}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape_net [$net getName]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        add_shape [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    } else {
      add_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
    incr signal_shapes
  }
}
puts "signal shapes read: $signal_shapes"

# Metal1 of each master between its rails, and its signal pins, as placed in an R0 or MX row
set outlines [dict create]
proc master_shapes {master orient} {
  set key [$master getName],$orient
  if {[dict exists $::outlines $key]} {
    return [dict get $::outlines $key]
  }
  set height [$master getHeight]
  set rail [expr {round(0.22 * $::dbu)}]
  set metal {}
  set pins {}
  set boxes {}
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list $box $signal]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend boxes [list $box 0]
  }
  foreach entry $boxes {
    lassign $entry box signal
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "Metal1"} continue
    set x0 [$box xMin]; set x1 [$box xMax]
    set y0 [$box yMin]; set y1 [$box yMax]
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    if {$signal} {
      lappend pins [list $x0 $y0 $x1 $y1]
    }
    set y0 [expr {max($y0, $rail)}]
    set y1 [expr {min($y1, $height - $rail)}]
    if {$y1 > $y0} {
      lappend metal [list $x0 $y0 $x1 $y1]
    }
  }
  dict set ::outlines $key [list $metal $pins]
  return [list $metal $pins]
}

# the signal shapes of one layer near a span of a row, skipping the nets given
proc shapes_near {layer y x0 x1 {skip {}}} {
  set index [expr {($y - $::row_origin) / $::row_height}]
  set found {}
  for {set column [expr {($x0 - $::spacing) / $::tile}]} {$column <= ($x1 + $::spacing) / $::tile} {incr column} {
    if {![dict exists $::shapes $layer,$index,$column]} continue
    foreach box [dict get $::shapes $layer,$index,$column] {
      if {[lindex $box 2] + $::spacing <= $x0 || [lindex $box 0] - $::spacing >= $x1} continue
      if {[lindex $box 4] in $skip} continue
      lappend found $box
    }
  }
  return $found
}

# site rule: no Metal1 signal shape within the spacing of the cell's Metal1
proc site_clear {master x y orient near_metal1} {
  lassign [master_shapes $master $orient] metal pins
  foreach box $metal {
    lassign $box bx0 by0 bx1 by1
    set grown [list [expr {$x + $bx0 - $::spacing}] [expr {$y + $by0 - $::spacing}] [expr {$x + $bx1 + $::spacing}] [expr {$y + $by1 + $::spacing}]]
    foreach other $near_metal1 {
      if {[overlaps $grown $other]} {
        return 0
      }
    }
  }
  return 1
}

# nets whose Metal2 lies within the spacing of one of the cell's signal pins
proc pin_blockers {master x y orient near_metal2} {
  lassign [master_shapes $master $orient] metal pins
  set nets {}
  foreach box $pins {
    lassign $box bx0 by0 bx1 by1
    set grown [list [expr {$x + $bx0 - $::spacing}] [expr {$y + $by0 - $::spacing}] [expr {$x + $bx1 + $::spacing}] [expr {$y + $by1 + $::spacing}]]
    foreach other $near_metal2 {
      if {[overlaps $grown $other] && [lindex $other 4] ni $nets} {
        lappend nets [lindex $other 4]
      }
    }
  }
  return $nets
}

# takes sites x0 to x1 of row y out of its gaps
proc take_sites {y x0 x1 {margin 0}} {
  set kept {}
  foreach gap [dict get $::gaps $y] {
    lassign $gap start end
    if {$x1 <= $start || $x0 >= $end} {
      lappend kept $gap
      continue
    }
    if {$x0 < $start || $x1 > $end} {
      error "sites [um $x0] to [um $x1] of row [um $y] are not free"
    }
    if {$x0 - $margin > $start} {
      lappend kept [list $start [expr {$x0 - $margin}]]
    }
    if {$end > $x1 + $margin} {
      lappend kept [list [expr {$x1 + $margin}] $end]
    }
  }
  dict set ::gaps $y $kept
}

# filler instances by row, for removal under new cells
set fillers [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} continue
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $tile}]} {$column <= ([$box xMax] - 1) / $tile} {incr column} {
    dict lappend fillers [$box yMin],$column [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set fillers_removed 0
proc remove_fillers_under {y x0 x1} {
  for {set column [expr {$x0 / $::tile}]} {$column <= ($x1 - 1) / $::tile} {incr column} {
    if {![dict exists $::fillers $y,$column]} continue
    foreach entry [dict get $::fillers $y,$column] {
      lassign $entry start end name
      if {$end <= $x0 || $start >= $x1} continue
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} continue
      odb::dbInst_destroy $inst
      incr ::fillers_removed
    }
  }
}

# Spares and ties keep free sites on either side, which take filler, so that the pins of an island are not
# packed into one pocket; with every other net held, the router could not always lead their nets out of one.
proc place_cell {name master x y orient {keep_gaps 1}} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  remove_fillers_under $y $x [expr {$x + [$master getWidth]}]
  if {$keep_gaps} {
    take_sites $y $x [expr {$x + [$master getWidth]}] [expr {$::spare_spacing_sites * $::site_width}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# best free place by the site rule for a cell with signal pins, within reach of a point and of the island's
# centre
# Each net whose Metal2 would have to make way for the router to reach a pin costs as much as the distance
# given by access_cost.
proc best_site {master cx cy {centre {}}} {
  set width [$master getWidth]
  set reach [expr {round($::island_reach * $::dbu)}]
  set penalty [expr {round($::access_cost * $::dbu)}]
  set best {}
  set best_cost [expr {$reach + 100 * $penalty}]
  set near_rows [lsort -integer -index 1 [lmap y [dict keys $::rows] { list $y [expr {abs($y + $::row_height / 2 - $cy)}] }]]
  foreach entry $near_rows {
    lassign $entry y dy
    if {$dy >= min($best_cost, $reach)} break
    set orient [lindex [dict get $::rows $y] 2]
    foreach gap [dict get $::gaps $y] {
      lassign $gap start end
      if {$end - $start < $width} continue
      if {$start - $cx + $dy >= min($best_cost, $reach) || $cx - $end + $dy >= min($best_cost, $reach)} continue
      set near_metal1 [shapes_near Metal1 $y $start $end]
      set near_metal2 [shapes_near Metal2 $y $start $end]
      # sites from the one nearest the point outwards
      set first [expr {$start + (($cx - $width / 2 - $start) / $::site_width) * $::site_width}]
      set first [expr {min(max($first, $start), $end - $width)}]
      for {set step 0} {1} {incr step} {
        set tried 0
        foreach x [lsort -unique -integer [list [expr {$first - $step * $::site_width}] [expr {$first + $step * $::site_width}]]] {
          if {$x < $start || $x + $width > $end} continue
          set tried 1
          set distance [expr {abs($x + $width / 2 - $cx) + $dy}]
          if {$distance >= $best_cost || $distance >= $reach} continue
          if {[llength $centre] && abs($x + $width / 2 - [lindex $centre 0]) + abs($y + $::row_height / 2 - [lindex $centre 1]) >= $reach} continue
          if {![allowed [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]]} continue
          if {![site_clear $master $x $y $orient $near_metal1]} continue
          set blockers [pin_blockers $master $x $y $orient $near_metal2]
          set cost [expr {$distance + [llength $blockers] * $penalty}]
          if {$cost >= $best_cost} continue
          set best [list $x $y $orient $blockers]
          set best_cost $cost
        }
        if {!$tried || $step * $::site_width + $dy >= min($best_cost, $reach)} break
      }
    }
  }
  return $best
}

# clock leaf moved to another net of its tree
# Both nets lose their wires and are routed again with the tie nets.
set moved_nets {}
foreach {name net_name} $rehung_leaves {
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "no leaf $name or net $net_name"
  }
  set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  foreach changed [list $old $net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
    lappend moved_nets [$changed getName]
  }
  puts "leaf $name moved from [$old getName] to $net_name"
}

# spare islands
# the pad at the root of a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [$inst getName]
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [$inst findITerm A]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# leaves of the trees of the core clock, gated or not: nets driven by a leaf buffer, with their loads
set leaf_loads [dict create]
set leaf_places [dict create]
foreach inst [$block getInsts] {
  if {![string match $clock_leaf_pattern [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    # only leaves that clock registers alone, so that no clock gate or buffer below them moves (a clock gate
    # is sequential and has a clock pin too, but has the gate's output)
    set registers_only 1
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set master [[$load getInst] getMaster]
      if {![$master isSequential] || [[$load getMTerm] getSigType] ne "CLOCK" || [$master findMTerm $spare_gate_output] ne "NULL"} {
        set registers_only 0
      }
    }
    if {!$registers_only || [clock_root $net] ne $clock_pad} continue
    dict set leaf_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
    dict set leaf_places [$net getName] [lmap pin [$net getITerms] { lrange [$pin getAvgXY] 1 2 }]
  }
}
proc nearest_leaf {x y} {
  set best NULL
  set best_distance 0
  dict for {name places} $::leaf_places {
    if {[dict get $::leaf_loads $name] >= $::tie_fanout} continue
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best [$::block findNet $name]
        set best_distance $distance
        set ::leaf_point $place
      }
    }
  }
  return $best
}
set tie_master [$db findMaster $spare_tie]
set access_nets [dict create]
set listing [open $::env(BASE_ISLANDS)]
gets $listing
set island_count 0
set spare_count 0
set tie_count 0
set island_report [open $::env(BASE_OUTPUT)_islands.txt w]
puts $island_report "island\tgroup\tcentre_x\tcentre_y\tcell\tmaster\tx\ty\tdistance"
while {[gets $listing line] >= 0} {
  lassign [split $line \t] island group cells centre_x centre_y
  set cx [expr {round($centre_x * $dbu)}]
  set cy [expr {round($centre_y * $dbu)}]
  set loads {}

  # The flops, which need the widest gaps, stand beside the pin of the leaf that clocks the island's gate, the
  # nearest with room to the island's centre, and the gate between them, so that both the leaf's new branch
  # and the gate's own net are short. A leaf of a gated tree puts the spare gate behind the unit's own gate,
  # which a spare left closed does not mind.
  set leaf [nearest_leaf $cx $cy]
  if {$leaf eq "NULL"} {
    error "no leaf with room for island $island"
  }
  # placing order: the flop, the gate beside it, then the rest
  set order {}
  foreach {kind cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend order [list $kind $cell $index]
    }
  }
  set gate_entry [lsearch -inline -index 0 $order clock_gate]
  set order [lsearch -all -inline -not -index 0 $order clock_gate]
  set order [linsert $order 1 $gate_entry]
  set targets [dict create flop $leaf_point]
  foreach entry $order {
    lassign $entry kind cell index
    set master [$db findMaster $cell]
    set name spare_${island}_${kind}_$index
    lassign [expr {[dict exists $targets $kind] ? [dict get $targets $kind] : [list $cx $cy]}] tx ty
    set site [best_site $master $tx $ty [list $cx $cy]]
    if {$site eq ""} {
      error "no site for $name within $island_reach um of ([um $cx], [um $cy])"
    }
    lassign $site x y orient blockers
    foreach blocker $blockers {
      dict set access_nets $blocker 1
    }
    set inst [place_cell $name $master $x $y $orient]
    set centre_here [list [expr {$x + [$master getWidth] / 2}] [expr {$y + $row_height / 2}]]
    if {$kind eq "flop"} {
      dict set targets clock_gate $centre_here
    } elseif {$kind eq "clock_gate"} {
      dict set targets flop $centre_here
    }
    incr spare_count
    puts $island_report [join [list $island $group [um $cx] [um $cy] $name $cell [um $x] [um $y] \
      [um [expr {abs($x + [$master getWidth] / 2 - $tx) + abs($y + $row_height / 2 - $ty)}]]] \t]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
      }
    }
  }

  # The island's flops are clocked through its clock gate, whose clock joins the leaf of the core clock tree
  # with room that has a pin nearest to it, among the leaves that clock registers alone. The gate's enable is tied low, so the flops see no edge, yet each has a clock.
  set gate [$block findInst spare_${island}_clock_gate_0]
  set gate_clock [$gate findITerm $spare_gate_clock]
  lassign [$gate_clock getAvgXY] found gx gy
  $gate_clock connect $leaf
  dict set leaf_loads [$leaf getName] [expr {[dict get $leaf_loads [$leaf getName]] + 1}]
  if {[$leaf getWire] ne "NULL"} {
    odb::dbWire_destroy [$leaf getWire]
  }
  set gated [odb::dbNet_create $block spare_${island}_clock]
  [$gate findITerm $spare_gate_output] connect $gated
  foreach inst [$block getInsts] {
    if {![string match spare_${island}_flop_* [$inst getName]]} continue
    [$inst findITerm $spare_flop_clock] connect $gated
  }
  puts $island_report [join [list $island $group [um $cx] [um $cy] [$leaf getName] leaf [um $gx] [um $gy] \
    [um [expr {abs([lindex $leaf_point 0] - $gx) + abs([lindex $leaf_point 1] - $gy)}]]] \t]
  set loads [lmap load $loads { expr {[[lindex $load 2] getNet] eq "NULL" ? $load : [continue]} }]

  # ties of at most the fanout limit, each beside the pins it holds
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $tie_fanout - 1) / $tie_fanout}]
  for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $loads [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]]
    set tx [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members]))}]
    set ty [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
    set name spare_${island}_tie_$index
    set site [best_site $tie_master $tx $ty [list $cx $cy]]
    if {$site eq ""} {
      error "no site for $name"
    }
    lassign $site x y orient blockers
    foreach blocker $blockers {
      dict set access_nets $blocker 1
    }
    set tie [place_cell $name $tie_master $x $y $orient]
    set net [odb::dbNet_create $block spare_${island}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach member $members {
      [lindex $member 2] connect $net
    }
    incr tie_count
    puts $island_report [join [list $island $group [um $cx] [um $cy] $name $spare_tie [um $x] [um $y] \
      [um [expr {abs($x - $tx) + abs($y - $ty)}]]] \t]
  }
  incr island_count
}
close $listing
close $island_report
puts "spares: $spare_count cells in $island_count islands, $tie_count tie cells, [dict size $access_nets] nets make way for pin access"
set listing [open $::env(BASE_OUTPUT)_access.txt w]
foreach name [lsort [dict keys $access_nets]] {
  puts $listing $name
}
close $listing
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# decap in every free gap by the site rule, the wider cell first
set decap_masters [lmap cell $decap_cells { $db findMaster $cell }]
set smallest [tcl::mathfunc::min {*}[lmap master $decap_masters { $master getWidth }]]
set decap_count [dict create]
set refused_sites 0
set short_sites 0
set number 0
dict for {y row} $rows {
  set orient [lindex $row 2]
  foreach gap [dict get $gaps $y] {
    lassign $gap start end
    set near_metal1 [shapes_near Metal1 $y $start $end]
    set x $start
    while {$end - $x >= $smallest} {
      set placed 0
      foreach master $decap_masters {
        set x1 [expr {$x + [$master getWidth]}]
        if {$x1 > $end || ![allowed [list $x $y $x1 [expr {$y + $row_height}]]]} continue
        if {![site_clear $master $x $y $orient $near_metal1]} continue
        place_cell decap_$number $master $x $y $orient 0
        dict incr decap_count [$master getName]
        incr number
        set x $x1
        set placed 1
        break
      }
      if {!$placed} {
        incr refused_sites
        incr x $site_width
      }
    }
    incr short_sites [expr {($end - $x) / $site_width}]
  }
}
puts "decap: [join [lmap {cell count} $decap_count { format "%d %s" $count $cell }] {, }], $refused_sites sites refused by the rule, $short_sites sites in gaps too short"
puts "fillers removed: $fillers_removed"

# filler in what remains, and the grid's connections
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
global_route -end_incremental

# the nets to route in a session of their own, and the cells whose pins they reach
set pins_after [dict create]
set route_list [open $::env(BASE_OUTPUT)_nets.txt w]
set route_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {[dict exists $pins_before $name] && ![dict exists $wired_before $name] && [dict get $pins_before $name] eq $pins} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $route_list $name
  incr route_count
}
close $route_list
puts "nets to route: $route_count"
set cell_list [open $::env(BASE_OUTPUT)_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || $name in [dict keys $rehung_leaves]} {
    puts $cell_list $name
  }
}
close $cell_list

foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} {
    $inst setPlacementStatus [dict get $status_before [$inst getName]]
  }
}
write_guides $::env(BASE_OUTPUT)_placed.guide
write_def $::env(BASE_OUTPUT)_placed.def
