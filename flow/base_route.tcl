source flow/def_views.tcl
read_def $::env(ROUTE_INPUT)_placed.def
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
read_guides $::env(ROUTE_INPUT)_placed.guide

set block [ord::get_db_block]
proc read_names {path} {
  set names [dict create]
  set listing [open $path]
  while {[gets $listing name] >= 0} {
    dict set names $name 1
  }
  close $listing
  return $names
}
set routed [read_names $::env(ROUTE_INPUT)_nets.txt]

# Only the nets whose Metal2 lies over a new cell's pin make way. Every other net's wires become fixed
# special shapes, so that the router cannot move them.
set access [read_names $::env(ROUTE_INPUT)_access.txt]
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set movable_list [open $::env(ROUTE_INPUT)_movable.txt w]
set held 0
set held_wires {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $access [$net getName]]} {
    puts $movable_list [$net getName]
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
puts "held nets: $held with $shapes shapes, [dict size $access] nets make way for pin access, [dict size $routed] nets to route"

detailed_route -output_drc $::env(ROUTE_INPUT)_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# The router can end with a marker between two of the new nets, which it cannot mend with their wires in
# place. Those nets lose their wires and are routed again, up to three times.
for {set round 1} {$round <= 3} {incr round} {
  set report [open $::env(ROUTE_INPUT)_drc.rpt]
  set marked [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  if {![llength $marked]} break
  set again {}
  foreach entry $marked {
    set net [$block findNet [string range $entry 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    lappend again [$net getName]
  }
  if {![llength $again]} break
  puts "route again, round $round: $again"
  detailed_route -output_drc $::env(ROUTE_INPUT)_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}
# Only the routed and movable nets are taken from this session, and the held shapes, some of which DEF
# cannot hold as special wires, are dropped ahead of writing.
foreach special $held_wires {
  odb::dbSWire_destroy $special
}
write_def $::env(ROUTE_INPUT)_routed.def
