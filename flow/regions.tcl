# placement regions along the data flow
# The correlators stand in one row between the pin edges of the two snapshot SRAMs, with the replay
# stations and the code window in a column at the middle of the row. The snapshot ports' address and
# capture registers, and the registers at the results SRAM's pins, lie in strips along those pins. Each
# front end lies at the core edge of its own ADC pads. Every box is drawn from the placed macros and the
# core, and sized from the area of its members.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set region_density 0.55
set column_density 0.5
set region_gap [expr {round(12.0 * $dbu)}]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]

proc macro_box {pattern} {
  global block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "regions: no macro matches $pattern"
}

# the y of a macro's pin edge, which faces the logic
proc pin_edge {box inst_pattern} {
  global block
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "A_CLK"} {
        set pin [$iterm getBBox]
        return [expr {abs([$pin yCenter] - [$box yMin]) < abs([$pin yCenter] - [$box yMax]) ? [$box yMin] : [$box yMax]}]
      }
    }
  }
  error "regions: no clock pin on $inst_pattern"
}

set snapshot_a [macro_box u_core.u_snapshot_a.*]
set snapshot_b [macro_box u_core.u_snapshot_b.*]
set results [macro_box u_core.u_results.*]
set pins_a [pin_edge $snapshot_a u_core.u_snapshot_a.*]
set pins_b [pin_edge $snapshot_b u_core.u_snapshot_b.*]
set pins_results [pin_edge $results u_core.u_results.*]
if {$pins_b <= $pins_a} {
  error "regions: the snapshot pin edges do not face each other across the core"
}

# members
# A group holds the registers that its name pattern matches, and the logic cells that drive only that
# group's registers within a few levels. Logic shared between groups stays free.
proc is_register {inst} {
  [$inst getMaster] isSequential
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isPad] && ![$master isSequential] && [$master getType] eq "CORE"}
}

proc input_drivers {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

set cone_depth 4
# A correlator's adders are some twenty levels deep. With only the first levels in its group, the rest
# followed the replay words to the row's far edge, 300 um from the sums' registers.
set correlator_cone_depth 32
set group_patterns {}
set owner [dict create]
proc claim {group inst} {
  global owner
  if {![dict exists $owner $inst]} {
    dict set owner $inst $group
  } elseif {[dict get $owner $inst] ne $group} {
    dict set owner $inst shared
  }
}

proc cone {group registers depth} {
  set seen [dict create]
  set front $registers
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach driver [input_drivers $inst] {
        if {[dict exists $seen $driver] || ![is_logic $driver]} continue
        dict set seen $driver 1
        lappend next $driver
      }
    }
    set front $next
  }
  foreach inst [dict keys $seen] {
    claim $group $inst
  }
}

# the registers at the results SRAM's pins: those that drive its inputs, or take its outputs, through
# logic alone
proc pin_registers {macro_pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $macro_pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
      set front [list $net]
      for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
          foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set cell [$other getInst]
            set forward [$iterm isOutputSignal]
            if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            if {[is_register $cell]} {
              dict set found $cell 1
            } elseif {[is_logic $cell]} {
              foreach pin [$cell getITerms] {
                if {($forward ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
                  lappend next [$pin getNet]
                }
              }
            }
          }
        }
        set front $next
      }
    }
  }
  dict keys $found
}

# instance names without the escapes of the netlist
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_acquisition\.g_correlator\[(\d+)\]} [plain_name $inst] -> index]} {
    set count [expr {max($count, $index + 1)}]
  }
}

set patterns [dict create \
  stations_a {^u_core\.u_acquisition\.u_snapshot_port_a\.(station_|u_station_gate\.)} \
  stations_b {^u_core\.u_acquisition\.u_snapshot_port_b\.(station_|u_station_gate\.)} \
  code_window {^u_core\.u_acquisition\.(u_code_window\.|(chips|epochs|flags|valid|parity)\d)} \
  snapshot_a {^u_core\.u_acquisition\.u_snapshot_port_a\.(?!station_|u_station_gate\.)} \
  snapshot_b {^u_core\.u_acquisition\.u_snapshot_port_b\.(?!station_|u_station_gate\.)} \
  front_end_a {^u_core\.u_front_end_a\.} \
  front_end_b {^u_core\.u_front_end_b\.}]
for {set index 0} {$index < $count} {incr index} {
  dict set patterns correlator_$index "^u_core\\.u_acquisition\\.g_correlator\\\[$index\\\]\\."
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set name [plain_name $inst]
  dict for {group pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict lappend registers $group $inst
      break
    }
  }
}
dict set registers results [pin_registers u_core.u_results.*]
dict set registers context_a [concat [pin_registers u_core.u_context_a0.*] [pin_registers u_core.u_context_a1.*]]
dict set registers context_b [concat [pin_registers u_core.u_context_b0.*] [pin_registers u_core.u_context_b1.*]]

dict for {group members} $registers {
  foreach inst $members {
    dict set owner $inst $group
  }
}
dict for {group members} $registers {
  cone $group $members [expr {[string match correlator_* $group] ? $correlator_cone_depth : $cone_depth}]
}

set area [dict create]
set members [dict create]
dict for {inst group} $owner {
  if {$group eq "shared"} continue
  set master [$inst getMaster]
  dict lappend members $group $inst
  dict incr area $group [expr {[$master getWidth] * [$master getHeight]}]
}
proc room {group {density ""}} {
  global area region_density
  expr {[dict get $area $group] / ($density eq "" ? $region_density : $density)}
}

# boxes
set regions [dict create]

# pin strips, as deep as their members need and at least three rows
proc strip_depth {group width} {
  global row_step
  expr {max(3, int(ceil([room $group] / double($width) / $row_step))) * $row_step}
}
set depth [strip_depth snapshot_a [$snapshot_a getDX]]
dict set regions snapshot_a [list [$snapshot_a xMin] [expr {$pins_a + $halo}] [$snapshot_a xMax] [expr {$pins_a + $halo + $depth}]]
set depth [strip_depth snapshot_b [$snapshot_b getDX]]
dict set regions snapshot_b [list [$snapshot_b xMin] [expr {$pins_b - $halo - $depth}] [$snapshot_b xMax] [expr {$pins_b - $halo}]]
set depth [strip_depth results [$results getDX]]
dict set regions results [list [$results xMin] [expr {$pins_results - $halo - $depth}] [$results xMax] [expr {$pins_results - $halo}]]

# each lane's context registers in the channel between the two halves of its context store, whose pins
# face each other across it
foreach lane {a b} {
  set lower [macro_box u_core.u_context_${lane}0.*]
  set upper [macro_box u_core.u_context_${lane}1.*]
  dict set regions context_$lane [list [$lower xMin] [expr {[$lower yMax] + $halo}] [$lower xMax] [expr {[$upper yMin] - $halo}]]
}

# The row fills the band between the two pin strips. Its long edges keep twice the gap of the channels
# between its slots, since the replay words turn there from the strips into the row and the repair
# buffers of those turns need the room.
set row_bottom [expr {[lindex [dict get $regions snapshot_a] 3] + 2 * $region_gap}]
set row_top [expr {[lindex [dict get $regions snapshot_b] 1] - 2 * $region_gap}]
set row_height_dbu [expr {$row_top - $row_bottom}]

# The column at the middle of the row holds the two ports' stations at its middle height, port A's below
# port B's, each nearer its own snapshot's pins, so that the multiplexed word leaves them in both
# directions along the middle of the row. The code window and its pipeline fill the column above and
# below them.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set column_room [expr {[room stations_a $column_density] + [room code_window $column_density] + [room stations_b $column_density]}]
set station_width [expr {round($column_room / $row_height_dbu)}]
set column_x0 [expr {$middle - $station_width / 2}]
set column_x1 [expr {$middle + $station_width / 2}]
proc column_height {group} {
  global column_density column_room row_height_dbu
  expr {round([room $group $column_density] / $column_room * $row_height_dbu)}
}
set window_half [expr {[column_height code_window] / 2}]
set y0 [expr {$row_bottom + $window_half}]
set y1 [expr {$y0 + [column_height stations_a]}]
set y2 [expr {$y1 + [column_height stations_b]}]
dict set regions code_window [list $column_x0 $row_bottom $column_x1 $y0 $column_x0 $y2 $column_x1 $row_top]
dict set regions stations_a [list $column_x0 $y0 $column_x1 $y1]
dict set regions stations_b [list $column_x0 $y1 $column_x1 $y2]
set half [expr {$count / 2}]
set slot [expr {($middle - $station_width / 2 - [$core xMin] - $half * $region_gap) / $half}]
for {set index 0} {$index < $count} {incr index} {
  if {$index < $half} {
    set x0 [expr {[$core xMin] + $index * ($slot + $region_gap)}]
  } else {
    set x0 [expr {$middle + $station_width / 2 + $region_gap + ($index - $half) * ($slot + $region_gap)}]
  }
  dict set regions correlator_$index [list $x0 $row_bottom [expr {$x0 + $slot}] $row_top]
}

# front end A at the west edge above the row, front end B at the east edge below it
set depth_a [expr {[$snapshot_b yMax] - $pins_b}]
set width_a [expr {round([room front_end_a] / $depth_a)}]
dict set regions front_end_a [list [$core xMin] [expr {$pins_b + $region_gap}] [expr {[$core xMin] + $width_a}] \
  [expr {$pins_b + $region_gap + $depth_a}]]
set context_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_core.u_context_b* [$inst getName]]} {
    set context_top [expr {max($context_top, [[$inst getBBox] yMax])}]
  }
}
set depth_b [expr {$pins_a - $context_top - 2 * $halo}]
set width_b [expr {round([room front_end_b] / $depth_b)}]
dict set regions front_end_b [list [expr {[$core xMax] - $width_b}] [expr {$context_top + $halo}] [$core xMax] \
  [expr {$context_top + $halo + $depth_b}]]

# regions and groups
dict for {group boxes} $regions {
  set region [odb::dbRegion_create $block $group]
  set box_area 0.0
  foreach {x0 y0 x1 y1} $boxes {
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set box_area [expr {$box_area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set dbgroup [odb::dbGroup_create $region $group]
  foreach inst [dict get $members $group] {
    $dbgroup addInst $inst
  }
  puts [format "region %-14s %5d cells %4.0f%% full, %s" $group [llength [dict get $members $group]] \
    [expr {100.0 * [dict get $area $group] / $box_area}] [lmap value $boxes { format %.1f [expr {$value / double($dbu)}] }]]
}
