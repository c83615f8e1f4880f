# straps from the core supply pads to the core ring
# Each of the core supply pads joins the core ring of its net by straps of its own, drawn inside the pad's
# width from the pad's core supply rail to the ring. The VDD ring is the outer one, so VDD straps run on the
# pad's TopMetal2 pin. VSS straps cross the VDD ring on the layer that the VDD ring does not use on that
# edge. Straps keep 5 um from every other shape of their layer (TM2.bR, and the same rule on TopMetal1),
# so a grid stripe that ends on the ring inside a pad's width splits its straps.
source flow/settings.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_side [[$block getDieArea] xMax]
set clearance [expr {round(5.0 * $dbu)}]
set longest_piece [expr {round(30.0 * $dbu)}]
set shortest_piece [expr {round(10.0 * $dbu)}]
set top_layers {TopMetal1 TopMetal2}

# depth from the die edge and position along the edge, for a box on each edge
proc edge_span {edge box} {
  global die_side
  lassign $box x0 y0 x1 y1
  switch $edge {
    w { list $x0 $x1 $y0 $y1 }
    e { list [expr {$die_side - $x1}] [expr {$die_side - $x0}] $y0 $y1 }
    s { list $y0 $y1 $x0 $x1 }
    n { list [expr {$die_side - $y1}] [expr {$die_side - $y0}] $x0 $x1 }
  }
}

proc edge_box {edge depth0 depth1 along0 along1} {
  global die_side
  switch $edge {
    w { list $depth0 $along0 $depth1 $along1 }
    e { list [expr {$die_side - $depth1}] $along0 [expr {$die_side - $depth0}] $along1 }
    s { list $along0 $depth0 $along1 $depth1 }
    n { list $along0 [expr {$die_side - $depth1}] $along1 [expr {$die_side - $depth0}] }
  }
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# the supply pin of a pad on one layer, on the core side of the pad's I/O supply rails
proc pad_rail {inst pin_name layer_name edge} {
  set transform [$inst getTransform]
  set mterm [[$inst getMaster] findMTerm $pin_name]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $layer_name} continue
      set rect [$shape getBox]
      $transform apply $rect
      set box [box_of $rect]
      if {[lindex [edge_span $edge $box] 0] > round(($::pad_offset + 135.0) * $::dbu)} {
        return $box
      }
    }
  }
  return {}
}

# The grid's own TopMetal1 to TopMetal2 vias carry the generate rule that the grid generator made for them,
# and a via without one stops the abstract writer of the hand-off views, so the straps' vias take it too.
proc top_via_rule {} {
  global block
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"
        && [$via getViaGenerateRule] ne "NULL"} {
      return [$via getViaGenerateRule]
    }
  }
  error "pad straps: the grid has no TopMetal1 to TopMetal2 via to take a generate rule from"
}

# a cut array that fills a rectangle between TopMetal1 and TopMetal2
proc top_via {width height} {
  global block tech dbu
  set cut [expr {round(0.9 * $dbu)}]
  set space [expr {round(1.06 * $dbu)}]
  set enclosure [expr {round(0.5 * $dbu)}]
  set columns [expr {($width - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
  set rows [expr {($height - 2 * $enclosure - $cut) / ($cut + $space) + 1}]
  if {$columns < 1 || $rows < 1} {
    return {}
  }
  set name "pad_strap_via_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setNumCutCols $columns
    $params setNumCutRows $rows
    foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
      $params $setter $enclosure
    }
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    $via setViaGenerateRule [top_via_rule]
  }
  list $via [expr {$columns * $rows}]
}

proc place_via {swire box} {
  lassign $box x0 y0 x1 y1
  lassign [top_via [expr {$x1 - $x0}] [expr {$y1 - $y0}]] via cuts
  if {$via eq ""} {
    error "pad straps: no room for a via in $box"
  }
  set bbox [$via getBBox]
  set x [expr {($x0 + $x1) / 2 - ([$bbox xMin] + [$bbox xMax]) / 2}]
  set y [expr {($y0 + $y1) / 2 - ([$bbox yMin] + [$bbox yMax]) / 2}]
  odb::dbSBox_create $swire $via $x $y STRIPE
  return $cuts
}

# ring sides between the pads and the core, by net and edge
proc ring_side {net edge} {
  global core
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING"} continue
      set box [box_of $shape]
      set along [expr {$edge in {w e} ? [$shape getDY] : [$shape getDX]}]
      set across [expr {$edge in {w e} ? [$shape getDX] : [$shape getDY]}]
      if {$along < $across} continue
      set outside [switch $edge {
        w { expr {[$shape xMax] <= [$core xMin]} }
        e { expr {[$shape xMin] >= [$core xMax]} }
        s { expr {[$shape yMax] <= [$core yMin]} }
        n { expr {[$shape yMin] >= [$core yMax]} }
      }]
      if {$outside} {
        return [list $shape [[$shape getTechLayer] getName]]
      }
    }
  }
  error "pad straps: no ring of [$net getName] on edge $edge"
}

# free stretches along the edge, clear of every other shape of the layer by the wide-line spacing
proc free_pieces {edge layer_name depth0 depth1 along0 along1 target} {
  global block clearance longest_piece shortest_piece
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || $shape eq $target || [[$shape getTechLayer] getName] ne $layer_name} continue
        lassign [edge_span $edge [box_of $shape]] d0 d1 a0 a1
        if {$d1 + $clearance <= $depth0 || $d0 - $clearance >= $depth1} continue
        lappend blocked [list [expr {$a0 - $clearance}] [expr {$a1 + $clearance}]]
      }
    }
  }
  set free [list [list $along0 $along1]]
  foreach span $blocked {
    lassign $span b0 b1
    set next {}
    foreach piece $free {
      lassign $piece f0 f1
      if {$b1 <= $f0 || $b0 >= $f1} {
        lappend next $piece
        continue
      }
      if {$b0 > $f0} { lappend next [list $f0 $b0] }
      if {$b1 < $f1} { lappend next [list $b1 $f1] }
    }
    set free $next
  }
  set pieces {}
  foreach piece $free {
    lassign $piece f0 f1
    if {$f1 - $f0 < $shortest_piece} continue
    set count [expr {int(ceil(double($f1 - $f0 + $clearance) / ($longest_piece + $clearance)))}]
    set width [expr {($f1 - $f0 - ($count - 1) * $clearance) / $count}]
    for {set index 0} {$index < $count} {incr index} {
      set start [expr {$f0 + $index * ($width + $clearance)}]
      lappend pieces [list $start [expr {$start + $width}]]
    }
  }
  return $pieces
}

set sources {}
set pads 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_([nsew])\d+$} [$inst getName] -> pin_name edge]} continue
  incr pads
  set net [$block findNet [string toupper $pin_name]]
  set other [$block findNet [expr {$pin_name eq "vdd" ? "VSS" : "VDD"}]]
  lassign [ring_side $net $edge] ring ring_layer
  lassign [ring_side $other $edge] other_ring other_layer
  lassign [edge_span $edge [box_of $ring]] ring0 ring1
  lassign [edge_span $edge [box_of $other_ring]] other0 other1
  if {$ring0 < $other0} {
    set layer TopMetal2
  } else {
    set layer [lindex [lsearch -inline -all -not $top_layers $other_layer] 0]
  }

  # start inside the pad's own pin on the strap layer, or on its TopMetal1 rail with a via
  set pin [pad_rail $inst $pin_name $layer $edge]
  set rail [pad_rail $inst $pin_name TopMetal1 $edge]
  if {$rail eq ""} {
    error "pad straps: [$inst getName] has no TopMetal1 supply rail"
  }
  lassign [edge_span $edge $rail] rail0 rail1 along0 along1
  set margin [expr {round(2.0 * $dbu)}]
  if {$pin ne ""} {
    lassign [edge_span $edge $pin] pin0 pin1 along0 along1
    set start [expr {$pin0 + $margin}]
  } else {
    set start [expr {$rail0 + $margin}]
  }
  set along0 [expr {$along0 + $margin}]
  set along1 [expr {$along1 - $margin}]

  set pieces [free_pieces $edge $layer $start $ring1 $along0 $along1 $ring]
  if {[llength $pieces] == 0} {
    error "pad straps: no free room for a strap of [$inst getName]"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set layer_object [$tech findLayer $layer]
  set cuts 0
  set width 0
  foreach piece $pieces {
    lassign $piece a0 a1
    odb::dbSBox_create $swire $layer_object {*}[edge_box $edge $start $ring1 $a0 $a1] STRIPE
    set width [expr {$width + $a1 - $a0}]
    if {$pin eq "" && $layer ne "TopMetal1"} {
      incr cuts [place_via $swire [edge_box $edge [expr {$rail0 + $margin}] [expr {$rail1 - $margin}] $a0 $a1]]
    }
    if {$ring_layer ne $layer} {
      incr cuts [place_via $swire [edge_box $edge $ring0 $ring1 $a0 $a1]]
    }
  }

  # The drop analysis is fed at each pad's rail, on the strap layer. The grid's own analysis takes its
  # sources on TopMetal2, which a TopMetal1 strap reaches only at the ring.
  lassign [lindex $pieces 0] a0 a1
  set width0 [expr {$a1 - $a0}]
  lassign [edge_box $edge $start [expr {$start + $margin}] $a0 $a1] x0 y0 x1 y1
  set feed [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  set top_feed $feed
  if {$layer ne "TopMetal2"} {
    lassign [edge_box $edge $ring0 $ring1 $a0 $a1] x0 y0 x1 y1
    set top_feed [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
  lappend sources [list [$net getName] [$inst getName] $layer {*}$feed {*}$top_feed [expr {$width0 / double($dbu)}]]
  puts [format "pad strap %-14s %s %-9s %d pieces %6.1f um wide, %4d cuts" [$inst getName] [$net getName] $layer \
    [llength $pieces] [expr {$width / double($dbu)}] $cuts]
}
if {$pads != 12} {
  error "pad straps: expected 12 core supply pads, found $pads"
}

# feed points for the drop analysis
set channel [open $::env(FLOW_BUILD)/3_pad_sources.txt w]
foreach source $sources {
  lassign $source net pad layer x y top_x top_y width
  puts $channel [format "%s %s %s %.2f %.2f %.2f %.2f %.2f" $net $pad $layer $x $y $top_x $top_y $width]
}
close $channel
