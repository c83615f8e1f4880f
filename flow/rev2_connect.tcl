source flow/corners.tcl
read_db $::env(REV2_START).odb
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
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

# the change, pin by pin
set listing [open $::env(REV2_CHANGES)]
set created 0
set connected 0
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] action what name note
  if {$action eq "create"} {
    if {[$block findNet $what] ne "NULL"} {
      error "net $what exists already"
    }
    odb::dbNet_create $block $what
    incr created
    continue
  }
  if {$action ne "connect"} {
    error "unknown action in $line"
  }
  lassign $what cell pin
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "no pin $cell/$pin or net $name"
  }
  # the base marks its spares dont_touch; a used spare is released for its new pins, and the finish marks it again
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
    }
  }
  set from [expr {$old eq "NULL" ? "open" : [$old getName]}]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr connected
  puts "change: $cell/$pin from $from to $name"
}
close $listing
puts "change: $created nets created, $connected pins connected"

# A net of the base that only gains pins keeps its wires, which the router loads as they are and extends to the
# new pins; the incremental global route drops them from the database, so they are put back from the base's DEF.
# A net that loses a pin loses its wires, which would otherwise run onto a pin of another net.
set route_list [open $::env(REV2_OUTPUT)_nets.txt w]
set kept_list [open $::env(REV2_OUTPUT)_kept.txt w]
set route_count 0
set kept_count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [net_pins $net]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set before [expr {[dict exists $pins_before $name] ? [dict get $pins_before $name] : {}}]
  set lost [lmap pin $before { expr {$pin in $pins ? [continue] : $pin} }]
  if {[$net getWire] ne "NULL"} {
    if {[llength $before] && ![llength $lost]} {
      incr kept_count
      puts $kept_list $name
      puts "change: $name keeps its wires and gains [expr {[llength $pins] - [llength $before]}] pins"
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    puts "change: $name keeps a single pin and no wire"
    continue
  }
  puts $route_list $name
  incr route_count
}
close $route_list
close $kept_list
puts "nets to route: $route_count, $kept_count of them with their wires kept"
global_route -end_incremental

foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $status_before [$inst getName]]
}

# no cell is placed, so no neighbour must make way for a pin
close [open $::env(REV2_OUTPUT)_access.txt w]
write_guides $::env(REV2_OUTPUT)_placed.guide
write_def $::env(REV2_OUTPUT)_unwired.def
