source flow/def_views.tcl
read_def $::env(ROUTE_INPUT)_placed.def
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $::env(ROUTE_INPUT)_placed.guide

set block [ord::get_db_block]
set routed [dict create]
set listing [open $::env(ROUTE_INPUT)_nets.txt]
while {[gets $listing name] >= 0} {
  dict set routed $name 1
}
close $listing

# Nets whose Metal1 or Metal2 wires cross a cell of the ECO stay movable, so that the router can reach its
# pins. Every other net's wires become fixed special shapes.
set reach [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set tile [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set new_boxes [dict create]
set listing [open $::env(ROUTE_INPUT)_cells.txt]
while {[gets $listing name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "new cell $name is not in the placed DEF"
  }
  set box [$inst getBBox]
  set near [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  lassign $near x0 y0 x1 y1
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend new_boxes $tx,$ty $near
    }
  }
}
close $listing

proc crosses_eco_cell {net} {
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
    set sx0 [$shape xMin]; set sy0 [$shape yMin]; set sx1 [$shape xMax]; set sy1 [$shape yMax]
    for {set tx [expr {$sx0 / $::tile}]} {$tx <= $sx1 / $::tile} {incr tx} {
      for {set ty [expr {$sy0 / $::tile}]} {$ty <= $sy1 / $::tile} {incr ty} {
        if {![dict exists $::new_boxes $tx,$ty]} continue
        foreach box [dict get $::new_boxes $tx,$ty] {
          lassign $box x0 y0 x1 y1
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set movable_list [open $::env(ROUTE_INPUT)_movable.txt w]
set held 0
set held_wires {}
set movable 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[crosses_eco_cell $net]} {
    puts $movable_list [$net getName]
    incr movable
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  lappend held_wires $special
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
close $movable_list
puts "held nets: $held with $shapes shapes, $movable nets over cells of the ECO movable, [dict size $routed] nets to route"

detailed_route -output_drc $::env(ROUTE_INPUT)_drc.rpt -droute_time_limit $route_time_limit -verbose 1
# Only the routed nets are taken from this session, and the held shapes, some of which DEF cannot hold as
# special wires, are dropped ahead of writing.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $::env(ROUTE_INPUT)_routed.def
