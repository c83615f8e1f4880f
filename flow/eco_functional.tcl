source flow/corners.tcl
read_db $::env(ECO_START).odb
read_modes 1
source $platform/setRC.tcl
source flow/settings.tcl
source flow/repair_limits.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc cell_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

set cells_before [cell_state]
set pins_before [net_pins]
set wired_before [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired_before [$net getName] 1
  }
}

# routing capacity as in the frozen flow's global route: only Metal5 crosses an SRAM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] \
    -layer Metal4 -adjustment 1.0
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Every cell of the start database stays where it is, and gets its own status back at the end.
remove_fillers
set status_before [dict create]
set frozen_list [open $::env(ECO_OUTPUT)_frozen.txt w]
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  puts $frozen_list [$inst getName]
  $inst setPlacementStatus LOCKED
}
close $frozen_list
global_route -start_incremental

# netlist of revision 1
source $::env(ECO_HOOK)
set changed_nets [update_to_netlist $::env(ECO_NETLIST)]
puts "netlist update: $changed_nets nets with other pins"

set new_cells {}
set new_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} continue
  lappend new_cells $inst
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
puts "new cells: [llength $new_cells], [llength $new_flops] of them flops"

# buffer trees of the clocks, the scan enable and the resets
# The update joins a new flop to a net of the right tree near it, but not always to a leaf, and a leaf may
# then drive more than the library's eight pins. Each new pin moves to the nearest net of the same tree
# that drives a register pin and has room, or to a new leaf beside it, driven from where the old leaf was.
proc tree_root {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend nets {*}[tree_nets [[$inst findITerm X] getNet]]
    }
  }
  return $nets
}

proc register_loads {net} {
  llength [lmap iterm [$net getITerms] { expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
}

set tree_cache [dict create]
set new_leaves {}
set eco_leaf_buffer sg13g2_buf_2
proc join_leaf {iterm reach} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set root [tree_root $net]
  set key [$root getName]
  if {![dict exists $::tree_cache $key]} {
    dict set ::tree_cache $key [tree_nets $root]
  }
  lassign [center $inst] x y
  set best NULL
  set best_distance 0
  foreach candidate [dict get $::tree_cache $key] {
    if {[register_loads $candidate] == 0 || [load_count $candidate] >= 8 && $candidate ne $net} continue
    if {$candidate eq $net && [load_count $candidate] > 8} continue
    set driver [driver_of $candidate]
    if {$driver eq "NULL"} continue
    lassign [center $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set pin [[$iterm getMTerm] getName]
  if {$best ne "NULL" && $best_distance <= $reach} {
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
    }
    puts [format "%s/%s joins %s, %.1f um from its driver" [$inst getName] $pin [$best getName] [expr {$best_distance / double($::dbu)}]]
    return
  }

  # A new leaf beside the flop, on the nearest net of the tree with room that feeds leaves of registers, so
  # that the new flop sits one level below it as its neighbours do. The parents there are small buffers, so
  # the new leaf is a small one too: it drives only the new pins.
  set parent NULL
  foreach candidate [dict get $::tree_cache $key] {
    if {[load_count $candidate] >= 8 || [register_loads $candidate] > 0} continue
    set feeds_leaf 0
    foreach load [$candidate getITerms] {
      set buffer [$load getInst]
      if {![$load isOutputSignal] && [is_buffer $buffer] && [register_loads [[$buffer findITerm X] getNet]] > 0} {
        set feeds_leaf 1
        break
      }
    }
    if {!$feeds_leaf} continue
    set source [driver_of $candidate]
    if {$source eq "NULL"} continue
    lassign [center $source] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$parent eq "NULL" || $distance < $parent_distance} {
      set parent $candidate
      set parent_distance $distance
    }
  }
  if {$parent eq "NULL"} {
    error "no net of the tree of [$root getName] has room for a new leaf"
  }
  set name eco_leaf_[llength $::new_leaves]
  set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_leaf_buffer] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $output
  $iterm disconnect
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_leaves $buffer
  dict set ::tree_cache $key [concat [dict get $::tree_cache $key] [list $output]]
  puts [format "%s/%s gets the new leaf %s on %s (%d loads)" [$inst getName] $pin $name [$parent getName] [load_count $parent]]
}

foreach inst $new_flops {
  join_leaf [$inst findITerm CLK] [expr {round(100 * $dbu)}]
  join_leaf [$inst findITerm SCE] [expr {round(150 * $dbu)}]
  join_leaf [$inst findITerm RESET_B] [expr {round(150 * $dbu)}]
}

# clock of each new flop, as its tree root
foreach inst $new_flops {
  set root [tree_root [[$inst findITerm CLK] getNet]]
  set driver [driver_of $root]
  puts "[$inst getName]: clock root [$root getName] from [expr {$driver eq "NULL" ? "a port" : [$driver getName]}]"
}

# scan chains
# A new flop goes into the chain after the recorded flop nearest to it whose successor is on the core clock
# too, so that no chain changes clock at the new link and no synchronizer stage is parted from its next one.
# New flops behind one recorded flop follow it nearest first.
set chains {}
set position_of {}
set record [open $::env(ECO_CHAINS_IN)]
gets $record header
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position name edge
  dict lappend chains $chain [list $name $edge]
}
close $record

proc find_flop {name} {
  set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "chain flop $name is not in the database"
  }
  return $inst
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
}

set core_clock u_pad_clk

# nearest usable link of each chain for each new flop
# The chains stay within one flop of each other, as the stitching left them, so each chain takes its share
# of the new flops, nearest pairs first.
set links {}
foreach inst $new_flops {
  if {[clock_root $inst] ne $core_clock} {
    error "[$inst getName] is not on the core clock"
  }
  lassign [center $inst] x y
  dict for {chain entries} $chains {
    set best {}
    set best_distance 0
    for {set index 0} {$index < [llength $entries] - 1} {incr index} {
      lassign [lindex $entries $index] name edge
      set next [lindex $entries $index+1 0]
      if {$edge ne "rise" || [regexp {\.stage1(\[\d+\])?\$} $name]} continue
      set flop [find_flop $name]
      lassign [center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {[llength $best] && $distance >= $best_distance} continue
      if {[clock_root $flop] ne $core_clock || [clock_root [find_flop $next]] ne $core_clock} continue
      set best $name
      set best_distance $distance
    }
    lappend links [list $inst $chain $best $best_distance]
  }
}

set total 0
dict for {chain entries} $chains {
  incr total [llength $entries]
}
incr total [llength $new_flops]
set chain_count [dict size $chains]
set share [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set taken {}
set anchors {}
foreach link [lsort -integer -index 3 $links] {
  lassign $link inst chain anchor distance
  if {[dict exists $taken $inst]} continue
  set length [expr {[llength [dict get $chains $chain]] + ([dict exists $anchors $chain] ? [llength [concat {*}[dict values [dict get $anchors $chain]]]] : 0)}]
  if {$length >= $share + 1 || ($length == $share && $longer == 0)} continue
  if {$length == $share} {
    incr longer -1
  }
  dict set taken $inst 1
  dict set anchors $chain $anchor [concat [expr {[dict exists $anchors $chain $anchor] ? [dict get $anchors $chain $anchor] : {}}] [list $inst]]
}
if {[dict size $taken] != [llength $new_flops]} {
  error "[expr {[llength $new_flops] - [dict size $taken]}] new flops found no chain"
}

dict for {chain by_anchor} $anchors {
  dict for {anchor group} $by_anchor {
    set entries [dict get $chains $chain]
    set index [lsearch -exact -index 0 $entries $anchor]
    set previous [find_flop $anchor]
    set next [find_flop [lindex $entries $index+1 0]]

    # the delay cells that hold the old link keep serving it, now into the first new flop
    set link [[$next findITerm SCD] getNet]
    set order {}
    set from $previous
    while {[llength $group]} {
      lassign [center $from] fx fy
      set group [lsort -command [list apply {{fx fy a b} {
        lassign [center $a] ax ay
        lassign [center $b] bx by
        expr {(abs($ax - $fx) + abs($ay - $fy)) - (abs($bx - $fx) + abs($by - $fy))}
      }} $fx $fy] $group]
      set from [lindex $group 0]
      lappend order $from
      set group [lrange $group 1 end]
    }
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $link
      set link [[$inst findITerm Q] getNet]
    }
    set scan_data [$next findITerm SCD]
    $scan_data disconnect
    $scan_data connect $link

    set names [lmap inst $order { string map {\\ {}} [$inst getName] }]
    dict set chains $chain [linsert $entries $index+1 {*}[lmap name $names { list $name rise }]]
    puts "chain $chain: [llength $order] new flops after $anchor"
  }
}

set record [open $::env(ECO_CHAINS_OUT) w]
puts $record "chain\tposition\tinstance\tedge"
dict for {chain entries} $chains {
  set position 0
  foreach entry $entries {
    puts $record "$chain\t$position\t[lindex $entry 0]\t[lindex $entry 1]"
    incr position
  }
  puts "chain $chain: $position flops"
}
close $record

# placement of the new cells only
foreach inst [concat $new_cells $new_leaves] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
check_placement -verbose

# limits of the new nets, on global routes
# The cells of the start database keep their sizes, so the repair buffers the new loads rather than
# resizing what already meets timing. Setup and hold are repaired on the extraction of the routed ECO, since
# global routes misjudge the hold of the routed paths around it.
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
# Only the nets that the change touched are repaired. Global routes misjudge the routed nets of the start
# database, which met their limits on sign-off's extraction, and buffers on them would serve no change.
set pins_now [net_pins]
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_now $name]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# incremental routing of the nets whose pins changed or whose cells are new
set cells_after [cell_state]
set pins_after [net_pins]
set touched_cells [dict create]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set removed [llength [lmap name [dict keys $cells_before] { expr {[dict exists $cells_after $name] ? [continue] : $name} }]]
puts "eco: [dict size $touched_cells] cells new, resized or moved, $removed removed, $rerouted nets routed again"
foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} {
    $inst setPlacementStatus [dict get $status_before [$inst getName]]
  }
}
set start_cells $cells_before
source flow/eco_handoff.tcl
