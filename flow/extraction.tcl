# parasitics of the routed wires, as sign-off extracts them

# The platform's RC script sets the cut layers a thousand times lower for its wire estimates, and the
# database keeps that from the earlier stages, so the technology LEF's values are set again.
proc restore_cut_resistance {} {
  set channel [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
  set lines [split [read $channel] \n]
  close $channel
  set layer ""
  set restored {}
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      lappend restored $layer $ohms
      set layer ""
    }
  }
  if {[llength $restored] != 14} {
    error "extraction: cut resistances found for [expr {[llength $restored] / 2}] layers, not 7: $restored"
  }
  return $restored
}

# Sign-off extracts once with the nominal rules and times its maximum RC (the slow corner's) with 12% more
# capacitance and its minimum RC (the fast corner's) with 12% less, resistance unchanged. The corner's copy
# of the rules scales each coupling and ground column; the resistance tables keep theirs.
set rc_capacitance_scale {max 1.12 nom 1.0 min 0.88}

proc corner_rules {rules scale path} {
  set channel [open $rules]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set table ""
  set scaled 0
  set output {}
  foreach line $lines {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
    } elseif {$table ni {"" RESOVER} && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line distance coupling ground resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
      incr scaled
    }
    lappend output $line
  }
  if {$scaled == 0} {
    error "extraction: no capacitance row found in $rules"
  }
  set channel [open $path w]
  puts $channel [join $output \n]
  close $channel
  return $scaled
}

# The port nets have no routed wire: each joins its port, pad cell and bond pad by the overlap of their pin
# shapes, and the pad cell's Liberty holds the pad's capacitance. Extraction would price those pin shapes as
# wire, so only nets with routed wire are written, as sign-off's extraction writes them.
proc routed_nets {} {
  set routed {}
  set ports 0
  set single 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF}} continue
    if {[$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    } elseif {[llength [$net getBTerms]] > 0} {
      incr ports
    } elseif {[llength [$net getITerms]] <= 1} {
      incr single
    } else {
      error "extraction: net [$net getName] joins [llength [$net getITerms]] pins but has no routed wire"
    }
  }
  return [list $routed $ports $single]
}

proc extract_corner {rules scale spef} {
  restore_cut_resistance
  set corner_file [file rootname $spef].rules
  corner_rules $rules $scale $corner_file
  extract_parasitics -ext_model_file $corner_file
  lassign [routed_nets] routed ports single
  write_spef -nets $routed $spef
  puts [format "extraction: %s, capacitance x%.2f, %d routed nets written; left out %d port nets and %d nets of one pin, which have no wire" \
    [file tail $spef] $scale [llength $routed] $ports $single]
}
