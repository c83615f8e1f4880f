proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "added_cells: $message"
  exit 1
}

set database [setting ADDED_DATABASE build/flow/final/taranto_ocm.odb]
set netlist [setting ADDED_NETLIST build/synth/taranto_ocm.v]
set stages [setting ADDED_STAGES {}]
set depth [setting ADDED_DEPTH 3]
set rows [setting ADDED_ROWS 15]
set output [setting ADDED_REPORT {}]

# names as written
# Verilog escapes a name with a backslash and the database escapes its brackets, so both are compared bare.
proc bare {name} {
  string map {\\ {}} $name
}

proc netlist_cells {file} {
  if {[catch {open $file} channel]} {
    fail "cannot read $file: $channel"
  }
  set cells {}
  if {[string match *.def $file]} {
    set inside 0
    while {[gets $channel line] >= 0} {
      if {[string match "COMPONENTS *" $line]} {
        set inside 1
      } elseif {[string match "END COMPONENTS*" $line]} {
        break
      } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        dict set cells [bare $name] $master
      }
    }
  } else {
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $line -> master name]
          && $master ni {module macromodule primitive}} {
        dict set cells [bare $name] $master
      }
    }
  }
  close $channel
  if {[dict size $cells] == 0} {
    fail "no cells found in $file"
  }
  return $cells
}

# database and synthesis netlist
if {![file readable $database]} {
  fail "cannot read the database $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot read the database $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$database holds no design"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set synthesized [netlist_cells $netlist]

set found 0
foreach inst [$block getInsts] {
  if {[dict exists $synthesized [bare [$inst getName]]]} {
    incr found
  }
}
if {2 * $found < [dict size $synthesized] || $found == 0} {
  fail "only $found of [dict size $synthesized] cells of $netlist are in $database"
}

# stage netlists or DEFs in flow order, each as LABEL=FILE
set stage_labels {}
set stage_cells {}
foreach entry $stages {
  if {![regexp {^([^=]+)=(.+)$} $entry -> label file]} {
    fail "stage $entry is not LABEL=FILE"
  }
  lappend stage_labels $label
  lappend stage_cells [netlist_cells $file]
}

proc first_stage {name} {
  foreach label $::stage_labels cells $::stage_cells {
    if {[dict exists $cells $name]} {
      return $label
    }
  }
  return later
}

# kinds
# The prefixes are those that the placer, the repairs, the tree builder and the scan steps give. A buffer
# that hold repair has turned into a delay cell keeps its old name, so the master decides there.
set kind_titles {
  hold       "hold delay cells"
  hold_sized "buffers turned into delay cells"
  setup      "setup buffers and rebuilt logic"
  design     "slew, load and fanout buffers"
  port       "port drivers"
  clock_buf  "clock tree buffers"
  clock_inv  "clock tree inverters"
  scan       "scan additions"
  tie        "tie cells"
  other      "other"
  fill       "fill cells"
  decap      "decap cells"
  antenna    "antenna diodes"
  pad_fill   "pad ring fill, corners and bond pads"
}
set physical {fill decap antenna pad_fill}

proc kind_of {name master} {
  if {[string match sg13g2_fill_* $master]} { return fill }
  if {[string match sg13g2_decap_* $master]} { return decap }
  if {[string match sg13g2_antenna* $master]} { return antenna }
  if {[regexp {^(sg13g2_(Filler|Corner)|bondpad_)} $master]} { return pad_fill }
  if {[string match hold* $name]} { return hold }
  if {[string match sg13g2_dlygate* $master]} { return hold_sized }
  if {[regexp {^(clkbuf|clkinv|cts)|_clock_buffer\d*$} $name]} {
    return [expr {[string match sg13g2_inv_* $master] ? "clock_inv" : "clock_buf"}]
  }
  if {[regexp {^(rebuffer|split|clone|remap|gate_sizing)} $name]} { return setup }
  if {[regexp {^(fanout|load_slew|max_cap|max_length|wire|slew)\d} $name]} { return design }
  if {[regexp {^(input|output)\d} $name]} { return port }
  if {[string match scan_* $name]} { return scan }
  if {[string match sg13g2_tie* $master]} { return tie }
  return other
}

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

set kinds {}
set removed $synthesized
set resized {}
set sized_delay {}
foreach inst [$block getInsts] {
  set name [bare [$inst getName]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[dict exists $synthesized $name]} {
    set before [dict get $synthesized $name]
    dict unset removed $name
    if {$before ne $master_name} {
      dict incr resized [expr {[regexp {^sg13g2_s?df} $before] && [string match sg13g2_sdf* $master_name] ?
        "registers swapped for scan flops" : "gates resized"}]
      if {[string match sg13g2_dlygate* $master_name]} {
        lappend sized_delay $inst
      }
    }
    continue
  }
  set kind [kind_of $name $master_name]
  dict lappend kinds $kind $inst
}

# path groups
# A cell is placed between the registers, SRAM pins and ports that its cone reaches through plain logic.
# Each of these is named by its unit (the instance name without the cell, cut to ADDED_DEPTH levels) and
# by the pin it meets.
set sequential {^sg13g2_(s?df|s?dl[hl]|slgcp|lgcp)}

proc unit_of {inst} {
  set parts [lrange [split [bare [$inst getName]] .] 0 end-1]
  set unit [join [lrange $parts 0 [expr {$::depth - 1}]] .]
  regsub -all {\[\d+\]} $unit {[*]} unit
  expr {$unit eq "" ? "top" : $unit}
}

proc port_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      regsub {\[\d+\]$} [$bterm getName] {} port
      return $port
    }
  }
  regsub {_\d+$} [regsub {^u_pad_} [$inst getName] {}] {} port
  return $port
}

# registers, clock gates, macros, pads and ties end a cone
proc stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isPad] || [regexp $::sequential [$master getName]]
    || [string match sg13g2_tie* [$master getName]]}
}

proc pin_group {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]
  if {[$master isPad]} {
    return [list [port_of $inst] port]
  }
  if {[$master isBlock]} {
    return [list [unit_of $inst] "SRAM $pin"]
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    return [list constant tie]
  }
  switch -- $pin {
    D - Q { set tag data }
    SCD { set tag "scan data" }
    SCE { set tag "scan enable" }
    RESET_B - SET_B { set tag reset }
    GATE { set tag "gate enable" }
    CLK - GCLK { set tag clock }
    default { set tag $pin }
  }
  list [unit_of $inst] $tag
}

proc downstream {net} {
  if {[info exists ::down($net)]} {
    return $::down($net)
  }
  set ::down($net) {}
  set groups {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      dict set groups [list [regsub {\[\d+\]$} [$bterm getName] {}] port] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[stop $inst]} {
      dict set groups [pin_group $iterm] 1
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set groups [dict merge $groups [downstream [$out getNet]]]
      }
    }
  }
  set ::down($net) $groups
}

proc upstream {net} {
  if {[info exists ::up($net)]} {
    return $::up($net)
  }
  set ::up($net) {}
  set groups {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      dict set groups [list [regsub {\[\d+\]$} [$bterm getName] {}] port] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[stop $inst]} {
      dict set groups [pin_group $iterm] 1
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
        set groups [dict merge $groups [upstream [$in getNet]]]
      }
    }
  }
  set ::up($net) $groups
}

proc group_name {group} {
  lassign $group unit tag
  expr {$tag eq "data" ? $unit : "$unit ($tag)"}
}

# Up to three groups are listed. More are shown by the units' common prefix, and by their pin where it is
# the same for all.
proc describe {groups} {
  set groups [lsort [dict keys $groups]]
  if {![llength $groups]} {
    return none
  }
  if {[llength $groups] <= 3} {
    return [join [lmap group $groups { group_name $group }] " + "]
  }
  set units [lsort -unique [lmap group $groups { lindex $group 0 }]]
  set tags [lsort -unique [lmap group $groups { lindex $group 1 }]]
  if {[llength $units] == 1} {
    set unit [lindex $units 0]
  } else {
    set common [split [lindex $units 0] .]
    foreach unit [lrange $units 1 end] {
      set parts [split $unit .]
      set length 0
      while {$length < [llength $common] && [lindex $common $length] eq [lindex $parts $length]} {
        incr length
      }
      set common [lrange $common 0 [expr {$length - 1}]]
    }
    set unit [expr {[llength $common] ? "[join $common .].* ([llength $units] units)" : "[llength $units] units"}]
  }
  group_name [list $unit [expr {[llength $tags] == 1 ? [lindex $tags 0] : "mixed"}]]
}

proc end_class {groups} {
  set tags [lsort -unique [lmap group [dict keys $groups] { lindex $group 1 }]]
  if {![llength $tags]} {
    return none
  }
  if {[llength $tags] > 1} {
    return mixed
  }
  regsub {^SRAM .*} [lindex $tags 0] {SRAM input} tag
  expr {$tag eq "data" ? "register data" : $tag}
}

proc cell_paths {inst} {
  set into {}
  set from {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set into [dict merge $into [downstream $net]]
    } elseif {[$iterm isInputSignal]} {
      set from [dict merge $from [upstream $net]]
    }
  }
  list $from $into
}

interp recursionlimit {} 20000

# report
set lines {}
proc line {args} {
  lappend ::lines [format {*}$args]
}

set total_added 0
set logic_added 0
set logic_area 0.0
line "cells added after synthesis"
line "database %s, synthesis netlist %s" $database $netlist
line "synthesis cells %d, database cells %d" [dict size $synthesized] [llength [$block getInsts]]
line ""
set heading [format "%-34s %7s %10s" kind cells "area um2"]
foreach label $stage_labels {
  append heading [format " %9s" $label]
}
if {[llength $stage_labels]} {
  append heading [format " %9s" later]
}
line "%s  %s" $heading masters
foreach {kind title} $kind_titles {
  if {$kind eq "fill"} {
    line "%-34s %7d %10.0f" "logic cells added" $logic_added $logic_area
    line ""
  }
  set cells [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {}}]
  set kind_area 0.0
  set masters {}
  set by_stage {}
  foreach inst $cells {
    set master [$inst getMaster]
    set kind_area [expr {$kind_area + [area $master]}]
    dict incr masters [regsub {^sg13g2_} [$master getName] {}]
    if {[llength $stage_labels]} {
      dict incr by_stage [first_stage [bare [$inst getName]]]
    }
  }
  if {$kind eq "other"} {
    set masters {}
    foreach inst $cells {
      dict incr masters [regsub -all {\d+} [bare [$inst getName]] N]
    }
  }
  set row [format "%-34s %7d %10.0f" $title [llength $cells] $kind_area]
  foreach label [concat $stage_labels [expr {[llength $stage_labels] ? "later" : ""}]] {
    append row [format " %9d" [expr {[dict exists $by_stage $label] ? [dict get $by_stage $label] : 0}]]
  }
  set listed [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { expr {"$master $count"} }]
  line "%s  %s" $row [join [lrange $listed 0 5] {, }][expr {[llength $listed] > 6 ? ", ..." : ""}]
  if {$kind ni $physical} {
    incr logic_added [llength $cells]
    set logic_area [expr {$logic_area + $kind_area}]
  }
  incr total_added [llength $cells]
}
line "%-34s %7d" "all cells added" $total_added
line ""

set removed_masters {}
dict for {name master} $removed {
  dict incr removed_masters [regsub {^sg13g2_} $master {}]
}
line "synthesis cells removed: %d (%s)" [dict size $removed] [join [lmap {master count} \
  [lsort -stride 2 -index 1 -integer -decreasing $removed_masters] { expr {"$master $count"} }] {, }]
dict for {change count} $resized {
  line "synthesis cells changed in master, %s: %d" $change $count
}
if {[llength $sized_delay]} {
  line "synthesis cells turned into delay cells: %d" [llength $sized_delay]
}

foreach kind {hold hold_sized setup design} {
  set title [dict get $kind_titles $kind]
  if {![dict exists $kinds $kind]} continue
  set classes {}
  set pairs {}
  foreach inst [dict get $kinds $kind] {
    lassign [cell_paths $inst] from into
    dict incr classes [end_class $into]
    dict incr pairs "[describe $from] -> [describe $into]"
  }
  line ""
  line "%s by the pins they lead to" $title
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    line "  %-32s %6d" $class $count
  }
  line "%s by start and end group" $title
  set shown 0
  set rest 0
  set rest_groups 0
  foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    if {$shown < $rows} {
      line "  %6d  %s" $count $pair
      incr shown
    } else {
      incr rest $count
      incr rest_groups
    }
  }
  if {$rest} {
    line "  %6d  in %d more groups" $rest $rest_groups
  }
}

set text [join $lines \n]
puts $text
if {$output ne ""} {
  set channel [open $output w]
  puts $channel $text
  close $channel
}
