source flow/libraries.tcl
source flow/views.tcl
source flow/settings.tcl
source flow/outline.tcl
source flow/used_spares.tcl
set used [used_spares floorplan]
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr ::failures
  puts "FAIL $name: [llength $problems] found"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc within {x0 y0 x1 y1 bounds} {
  lassign $bounds left bottom right top
  expr {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top}
}

# die edge closest to a box
proc nearest_edge {box} {
  set die [$::block getDieArea]
  set distances [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  lindex [lsort -integer -stride 2 -index 1 $distances] 0
}

# layer and corners of each routed shape of a net
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    # a via's enclosures meet the segments that it joins, so the segments alone tell where the wire runs
    if {[$shape isVia]} continue
    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# outline and utilization
set problems {}
set side [expr {round($core_side * $dbu)}]
if {$core_x1 - $core_x0 != $side || $core_y1 - $core_y0 != $side} {
  lappend problems "core is [microns [expr {$core_x1 - $core_x0}]] x [microns [expr {$core_y1 - $core_y0}]] um, outline says $core_side"
}
set least_side [expr {30.24 * ceil((2 * 702.83 + 104.0) / 30.24)}]
if {abs($synthesis_utilization - $target_utilization) > 0.015 && !($core_side <= $least_side && $synthesis_utilization < $target_utilization)} {
  lappend problems "synthesized utilization [format %.3f $synthesis_utilization] is not $target_utilization"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master isBlock] || [$master isCore]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set placed_utilization [expr {$area / (double($side) * $side)}]
if {$placed_utilization > $target_utilization + 0.10} {
  lappend problems "placed utilization [format %.3f $placed_utilization] leaves no room for the tree and repair"
}
puts [format "core %.2f um, die %s um, utilization %.1f%% synthesized, %.1f%% placed" \
  $core_side [microns [$die dx]] [expr {100 * $synthesis_utilization}] [expr {100 * $placed_utilization}]]
verdict outline $problems

# die
set problems {}
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {[$die dx] != [$die dy]} {
  lappend problems "die is [microns [$die dx]] x [microns [$die dy]] um, not square"
}
if {$die_x0 != 0 || $die_y0 != 0} {
  lappend problems "die starts at [microns $die_x0] [microns $die_y0], not at the origin"
}
set core_low [expr {30.24 * ceil(($pad_offset + $pad_depth + $ring_gap) / 30.24)}]
set die_side [expr {ceil(($core_low + $core_side) + $core_low)}]
if {[$die dx] != round($die_side * $dbu) || [$die dy] != round($die_side * $dbu)} {
  lappend problems "die is [microns [$die dx]] um wide, the floorplan gives [format %.2f $die_side]"
}
set x_offset [expr {($core_x0 + $core_x1 - $die_x0 - $die_x1) / 2.0}]
set y_offset [expr {($core_y0 + $core_y1 - $die_y0 - $die_y1) / 2.0}]
if {abs($x_offset) > 0.5 * $dbu || abs($y_offset) > 0.5 * $dbu} {
  lappend problems "core stands [microns $x_offset] [microns $y_offset] um off the die centre"
}

# area goal from the limits file
set limits_file signoff/taranto_ocm.limits.toml
set area_limit ""
if {[catch {open $limits_file} handle]} {
  lappend problems "cannot read $limits_file"
} else {
  set tables {}
  set header ""
  set body {}
  foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[string index $line 0] eq "\["} {
      lappend tables $header $body
      set header $line
      set body {}
    } elseif {$line ne ""} {
      lappend body $line
    }
  }
  lappend tables $header $body
  close $handle
  foreach {header body} $tables {
    if {$header eq {[[goal]]} && [lsearch -regexp $body {^figure\s*=\s*"die_area_um2"$}] >= 0} {
      foreach line $body {
        if {[regexp {^max\s*=\s*([0-9][0-9_]*(?:\.[0-9]+)?)$} $line -> value]} {
          set area_limit [string map {_ {}} $value]
        }
      }
    }
  }
  if {$area_limit eq ""} {
    lappend problems "no die_area_um2 max in $limits_file"
  }
}
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]
if {$area_limit ne "" && $die_area > $area_limit} {
  lappend problems "die area [format %.0f $die_area] um2 exceeds the goal of $area_limit um2"
}
puts [format "die %.2f um from the floorplan, core %.2f %.2f um off centre, area %.0f um2 of %s" \
  $die_side [expr {$x_offset / $dbu}] [expr {$y_offset / $dbu}] $die_area [expr {$area_limit eq "" ? "no goal" : $area_limit}]]
verdict die $problems

# kept-out corner
set corner_x0 [expr {$core_x1 - round($keepout_side * $dbu)}]
set corner_y0 [expr {$core_y1 - round($keepout_side * $dbu)}]
set corner [list $corner_x0 $corner_y0 $core_x1 $core_y1]
set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set problems {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$corner]} {
    lappend problems "instance [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$corner]} {
    lappend problems "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ni $low_layers} continue
      if {[overlaps $box {*}$corner]} {
        lappend problems "[$layer getName] shape of [$net getName] at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer in $low_layers && $x0 < $core_x1 && $x1 > $corner_x0 && $y0 < $core_y1 && $y1 > $corner_y0} {
      lappend problems "$layer wire of [$net getName] at [microns $x0] [microns $y0]"
    }
  }
}
foreach layer $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL"} continue
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $corner_x0 && [$box yMin] <= $corner_y0
        && [$box xMax] >= $core_x1 && [$box yMax] >= $core_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no $layer obstruction over the corner"
  }
}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $corner_x0 && [$box yMin] <= $corner_y0 && [$box xMax] >= $core_x1 && [$box yMax] >= $core_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend problems "no placement blockage over the corner"
}
verdict keepout $problems

# pads: offset from the die edge, order along the side, even pitch and supply count
set pad_sides {
  west  {adc_a_data_13 adc_a_data_12 adc_a_data_11 adc_a_data_10 adc_a_data_9 adc_a_data_8 adc_a_data_7 adc_a_data_6
         adc_a_data_5 adc_a_data_4 adc_a_data_3 adc_a_data_2 adc_a_data_1 adc_a_data_0 adc_a_dclk adc_a_cnv}
  east  {adc_b_data_13 adc_b_data_12 adc_b_data_11 adc_b_data_10 adc_b_data_9 adc_b_data_8 adc_b_data_7 adc_b_data_6
         adc_b_data_5 adc_b_data_4 adc_b_data_3 adc_b_data_2 adc_b_data_1 adc_b_data_0 adc_b_dclk adc_b_cnv}
  north {spi_sclk spi_cs_n spi_mosi spi_miso irq alarm scan_out_3 scan_out_2 scan_out_1 scan_out_0}
  south {clk rst_n test_mode scan_en scan_in_3 scan_in_2 scan_in_1 scan_in_0}
}
set supply_counts {west {vdd 1 vss 1} east {vdd 1 vss 1} north {vdd 2 vss 2 iovdd 2 iovss 2} south {vdd 2 vss 2 iovdd 3 iovss 3}}
set problems {}
set offset [expr {round($pad_offset * $dbu)}]
foreach {side names} $pad_sides {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_pad_* $name]} continue
    set box [$inst getBBox]
    set at [switch $side {
      west  { expr {[$box xMin] == $die_x0 + $offset ? [$box yMin] : ""} }
      east  { expr {[$box xMax] == $die_x1 - $offset ? [$box yMin] : ""} }
      south { expr {[$box yMin] == $die_y0 + $offset ? [$box xMin] : ""} }
      north { expr {[$box yMax] == $die_y1 - $offset ? [$box xMin] : ""} }
    }]
    if {$at ne ""} {
      lappend found [list $at [string range $name 6 end]]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != 18} {
    lappend problems "$side side holds [llength $found] pads, not 18"
  }
  set signals [lmap pad $found { expr {[regexp {^(io)?v(dd|ss)_} [lindex $pad 1]] ? [continue] : [lindex $pad 1]} }]
  if {[lrange $signals 0 end] ne [lrange $names 0 end]} {
    lappend problems "$side signal pads read [join $signals { }]"
  }
  dict for {kind count} [dict get $supply_counts $side] {
    set have [llength [lsearch -all -regexp [lmap pad $found { lindex $pad 1 }] "^${kind}_"]]
    if {$have != $count} {
      lappend problems "$side side holds $have $kind pads, not $count"
    }
  }
  set length [expr {$side in {west east} ? [$die dy] : [$die dx]}]
  set pitch [expr {($length - 2 * round(($pad_offset + $pad_depth) * $dbu)) / 18.0}]
  for {set index 1} {$index < [llength $found]} {incr index} {
    set step [expr {[lindex $found $index 0] - [lindex $found $index-1 0]}]
    if {abs($step - $pitch) > $dbu} {
      lappend problems "$side pads [lindex $found $index-1 1] and [lindex $found $index 1] stand [microns $step] um apart"
    }
  }
}
verdict pads $problems

# pins: one per port, at most on Metal5, covering its pad's bond pad
set problems {}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "[$bterm getName] has [llength $pins] pins"
    continue
  }
  set boxes [[lindex $pins 0] getBoxes]
  if {[llength $boxes] == 0} {
    lappend problems "[$bterm getName] has no shape"
    continue
  }
  foreach box $boxes {
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      lappend problems "[$bterm getName] lies on [[$box getTechLayer] getName]"
    }
  }
  set pad [lindex [lmap iterm [[$bterm getNet] getITerms] { expr {[string match u_pad_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]} }] 0]
  if {$pad eq ""} {
    lappend problems "[$bterm getName] reaches no pad"
    continue
  }
  set bond [$block findInst IO_BOND_[$pad getName]]
  if {$bond eq "NULL"} {
    lappend problems "[$bterm getName] has no bond pad in front of [$pad getName]"
    continue
  }
  set covering [lmap box $boxes { expr {[within {*}[corners [$bond getBBox]] [corners $box]] ? $box : [continue]} }]
  if {[llength $covering] == 0} {
    lappend problems "[$bterm getName] does not cover [$bond getName]"
    continue
  }
  set pin_edge [nearest_edge [lindex $covering 0]]
  set pad_edge [nearest_edge [$pad getBBox]]
  if {$pin_edge ne $pad_edge} {
    lappend problems "[$bterm getName] lies on the $pin_edge side, [$pad getName] on the $pad_edge side"
  }
}
verdict pins $problems

# bond pads: one in front of each pad cell, on the net of the pad pin it abuts
set problems {}
set bond_pads {}
set pad_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bond_pad_master} {
    lappend bond_pads $inst
  } elseif {[string match sg13g2_IOPad* $master]} {
    dict set pad_edges $inst [nearest_edge [$inst getBBox]]
  }
}
if {[llength $bond_pads] != 72} {
  lappend problems "[llength $bond_pads] instances of $bond_pad_master, not 72"
}
set seal [expr {round($seal_ring_width * $dbu)}]
set bonded {}
set joined 0
foreach bond $bond_pads {
  lassign [corners [$bond getBBox]] x0 y0 x1 y1
  set abutting {}
  dict for {pad edge} $pad_edges {
    lassign [corners [$pad getBBox]] pad_x0 pad_y0 pad_x1 pad_y1
    set across [expr {$y0 < $pad_y1 && $y1 > $pad_y0}]
    set along [expr {$x0 < $pad_x1 && $x1 > $pad_x0}]
    if {[switch $edge {
      west  { expr {$x1 == $pad_x0 && $across} }
      east  { expr {$x0 == $pad_x1 && $across} }
      south { expr {$y1 == $pad_y0 && $along} }
      north { expr {$y0 == $pad_y1 && $along} }
    }]} {
      lappend abutting $pad
    }
  }
  if {[llength $abutting] != 1} {
    lappend problems "[$bond getName] abuts [llength $abutting] pad cells on their outer edge"
    continue
  }
  set pad [lindex $abutting 0]
  set edge [dict get $pad_edges $pad]
  dict lappend bonded $pad $bond
  lassign [corners [$pad getBBox]] pad_x0 pad_y0 pad_x1 pad_y1
  set reported [llength $problems]

  set shift [expr {$edge in {west east} ? ($y0 + $y1 - $pad_y0 - $pad_y1) / 2.0 : ($x0 + $x1 - $pad_x0 - $pad_x1) / 2.0}]
  if {abs($shift) > 1} {
    lappend problems "[$bond getName] stands [format %.3f [expr {$shift / $dbu}]] um off the centre of [$pad getName]"
  }
  lassign [switch $edge {
    west  { list [expr {$x0 - $die_x0}] [expr {$x1 - $die_x0}] }
    east  { list [expr {$die_x1 - $x1}] [expr {$die_x1 - $x0}] }
    south { list [expr {$y0 - $die_y0}] [expr {$y1 - $die_y0}] }
    north { list [expr {$die_y1 - $y1}] [expr {$die_y1 - $y0}] }
  }] near far
  if {$near < $seal || $far > $offset} {
    lappend problems "[$bond getName] stands [microns $near] to [microns $far] um from the die edge"
  }

  # a supply pad's bond pad takes the supply pin of its own kind, a signal pad's the pad pin
  set pin pad
  if {[regexp {^sg13g2_IOPad(IOVdd|IOVss|Vdd|Vss)$} [[$pad getMaster] getName] -> kind]} {
    set pin [string tolower $kind]
  }
  set pad_term [$pad findITerm $pin]
  set bond_term [$bond findITerm pad]
  set pad_net [expr {$pad_term eq "NULL" ? "NULL" : [$pad_term getNet]}]
  set bond_net [expr {$bond_term eq "NULL" ? "NULL" : [$bond_term getNet]}]
  if {$bond_net eq "NULL"} {
    lappend problems "[$bond getName] is on no net"
  } elseif {$pad_net eq "NULL"} {
    lappend problems "[$pad getName]/$pin is on no net"
  } elseif {$pad_net ne $bond_net} {
    lappend problems "[$bond getName] is on [$bond_net getName], [$pad getName]/$pin on [$pad_net getName]"
  }
  if {[llength $problems] == $reported} {
    incr joined
  }
}
dict for {pad edge} $pad_edges {
  set count [expr {[dict exists $bonded $pad] ? [llength [dict get $bonded $pad]] : 0}]
  if {$count != 1} {
    lappend problems "[$pad getName] has $count bond pads"
  }
}
puts "bond pads: $joined joined to their pad cells"
verdict bond_pads $problems

# seal ring band
set problems {}
if {$seal_ring_width <= 0 || 2 * $seal >= min([$die dx], [$die dy])} {
  lappend problems "a seal ring band of $seal_ring_width um does not fit the die"
}
set inner [list [expr {$die_x0 + $seal}] [expr {$die_y0 + $seal}] [expr {$die_x1 - $seal}] [expr {$die_y1 - $seal}]]
foreach inst [$block getInsts] {
  if {![within {*}[corners [$inst getBBox]] $inner]} {
    lappend problems "instance [$inst getName] ([[$inst getMaster] getName])"
  }
}
foreach row [$block getRows] {
  if {![within {*}[corners [$row getBBox]] $inner]} {
    lappend problems "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {![within {*}[corners $box] $inner]} {
        lappend problems "pin of [$bterm getName] at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![within {*}[corners $box] $inner]} {
        set layer [$box getTechLayer]
        set name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend problems "$name shape of [$net getName] at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {![within $x0 $y0 $x1 $y1 $inner]} {
      lappend problems "$layer wire of [$net getName] at [microns $x0] [microns $y0]"
    }
  }
}
verdict seal_ring $problems

# macros: orientation, edge, grid and overlap
set expected {
  u_context_a0 MX   west  u_context_a1 R0 west  u_context_b0 R180 east  u_context_b1 MY east
  u_snapshot_a MX   west  u_snapshot_b R0 east  u_results    R0   north
}
set problems {}
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_context_[ab][01]|u_snapshot_[ab]|u_results)} [$inst getName] -> role]} {
    dict set macros $role $inst
  }
}
foreach {role orientation edge} $expected {
  if {![dict exists $macros $role]} {
    lappend problems "$role is missing"
    continue
  }
  set inst [dict get $macros $role]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$role is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "$role stands [$inst getOrient], not $orientation"
  }
  set gap [switch $edge {
    west  { expr {[$box xMin] - $core_x0} }
    east  { expr {$core_x1 - [$box xMax]} }
    north { expr {$core_y1 - [$box yMax]} }
  }]
  if {$gap < 0 || $gap >= ($edge eq "north" ? $row_height : $site_width)} {
    lappend problems "$role is [microns $gap] um from the $edge edge"
  }
  if {([$box xMin] - $core_x0) % $site_width || ([$box yMin] - $core_y0) % $row_height} {
    lappend problems "$role at [microns [$box xMin]] [microns [$box yMin]] is off the placement grid"
  }
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    lappend problems "$role leaves the core"
  }
  dict for {other inst_other} $macros {
    if {$other ne $role && [overlaps $box {*}[corners [$inst_other getBBox]]]} {
      lappend problems "$role overlaps $other"
    }
  }
}
if {[dict size $macros] == 7} {
  set south_gap [expr {[[[dict get $macros u_context_a0] getBBox] yMin] - $core_y0}]
  if {abs($south_gap - round(60.0 * $dbu)) >= $row_height} {
    lappend problems "context pairs stand [microns $south_gap] um above the south edge, not 60"
  }
  set channel [expr {[[[dict get $macros u_context_b0] getBBox] xMin] - [[[dict get $macros u_context_a0] getBBox] xMax]}]
  if {$channel < round(100.0 * $dbu)} {
    lappend problems "clock entry channel is [microns $channel] um wide"
  }
}
verdict macros $problems

# routing layers
set problems {}
if {[lindex [split $signal_layers -] end] ne "Metal5"} {
  lappend problems "signal layers are $signal_layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    set layer [$tech findLayer [lindex $shape 0]]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
verdict routing_layers $problems

# scan: every flop is a scan flop on the scan enable, which may come through buffers, delay cells and pairs of
# inverters
proc driving_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$driver getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[$driver findITerm A] getNet]
  }
  list $net $inverted
}
set problems {}
set scan_pad [$block findInst u_pad_scan_en]
set scan_enable [expr {$scan_pad eq "NULL" ? "NULL" : [[$scan_pad findITerm p2c] getNet]}]
if {$scan_enable eq "NULL"} {
  lappend problems "no scan enable net from u_pad_scan_en"
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    lappend problems "[$inst getName] is a plain $master"
  } elseif {[unused_spare_flop [$inst getName] $used]} {
    # a spare flop is kept off the chains, so a tie cell holds its scan enable low
    incr spare_flops
    set tied 0
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend problems "spare flop [$inst getName] has its scan enable not tied low"
    }
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    lassign [driving_net [[$inst findITerm SCE] getNet]] enable inverted
    if {$enable eq "NULL" || $enable ne $scan_enable || $inverted} {
      lappend problems "[$inst getName] takes its scan enable from elsewhere"
    }
  }
}
if {$scan_flops == 0} {
  lappend problems "no scan flop"
}
puts "scan flops: $scan_flops[expr {$spare_flops ? ", $spare_flops spare flops with the scan enable tied low" : ""}]"
verdict scan $problems

# TopMetal2 spacing: 5 um between lines where one is wider than 5 um and they run side by side over 50 um
set problems {}
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend lines [corners $box]
      }
    }
  }
}
set wide [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]
for {set first 0} {$first < [llength $lines]} {incr first} {
  lassign [lindex $lines $first] ax0 ay0 ax1 ay1
  for {set second [expr {$first + 1}]} {$second < [llength $lines]} {incr second} {
    lassign [lindex $lines $second] bx0 by0 bx1 by1
    if {min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
    set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set y_gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set x_run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set y_run [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {($y_gap > 0 && $y_gap < $wide && $x_run > $run) || ($x_gap > 0 && $x_gap < $wide && $y_run > $run)} {
      lappend problems "lines at [microns $ax0] [microns $ay0] and [microns $bx0] [microns $by0] stand [microns [expr {max($x_gap, $y_gap)}]] um apart"
    }
  }
}
verdict topmetal2_spacing $problems

# supply pins
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins $problems

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
