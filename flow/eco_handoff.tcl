# fillers ahead of the router, as in the frozen flow, then the global routes of the changed nets
filler_placement $filler_cells
global_connect
check_placement -verbose
global_route -end_incremental

# The nets that have lost their wires go to a routing session of their own, in which every other net is a
# fixed shape, because the router here also moves the wires of untouched neighbours to make way.
set route_list [open $::env(ECO_OUTPUT)_nets.txt w]
set route_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && ![dict exists $wired_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts $route_list $name
  incr route_count
}
close $route_list
puts "nets to route: $route_count"
set cell_list [open $::env(ECO_OUTPUT)_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    puts $cell_list [$inst getName]
  }
}
close $cell_list
write_guides $::env(ECO_OUTPUT)_placed.guide
write_def $::env(ECO_OUTPUT)_placed.def
