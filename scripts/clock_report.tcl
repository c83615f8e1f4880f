source flow/corners.tcl

# the typical corner, at which the slew limit is stated; its libraries are read into a scene of the slow
# corner, because the timer takes no library outside a scene once scenes exist, and each scene below
# names its own libraries
set files [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend files [sram_view $master lib _typ_1p20V_25C.lib]
}
foreach file $files {
  read_liberty -scene func_slow $file
}
dict set corner_libraries typical $files

read_db $::env(CLOCK_DATABASE)
read_modes 1

set corners {slow typical fast}
foreach corner $corners {
  set spef $::env(CLOCK_[string toupper $corner]_SPEF)
  read_spef -name ${corner}_wires $spef
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef ${corner}_wires
  }
}

set limit $::env(CLOCK_SLEW_LIMIT)
set out $::env(CLOCK_OUT)
set block [ord::get_db_block]

proc pin_name {iterm} {
  return [string map {\\ \\\\} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A tree passes through buffers, inverters, clock gates, the clock muxes and the input pads. Their pins are tree
# pins, but for the pad pin outside the chip, and so is each register or macro clock pin where a branch ends.
proc passes {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sg13g2_(buf|inv|slgcp)_} $master] || [string match sg13g2_IOPad* $master] ||
    ([string match sg13g2_mux2_* $master] && [string match *_mux.u_cell [$inst getName]])}]
}

# A spare flop's clock gate has its enable and test enable tied low, so the timer sees no edge past it.
proc gated_off {inst} {
  if {$inst eq "NULL" || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin {GATE SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Pins behind a gate that is held off carry no clock, and are kept apart as held pins.
proc walk {net {held 0}} {
  global tree_pins register_pins leaf_of seen held_pins
  if {[info exists seen([$net getName])]} return
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes $inst]} {
      if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend tree_pins [pin_name $iterm]
      }
      set below [expr {$held || [gated_off $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ni [list NULL $net]} {
          lappend tree_pins [pin_name $output]
          if {$below} {
            set held_pins([pin_name $output]) 1
          }
          walk [$output getNet] $below
        }
      }
    } elseif {[get_property [get_pins [pin_name $iterm]] is_register_clock]} {
      lappend tree_pins [pin_name $iterm]
      lappend register_pins [pin_name $iterm]
      set leaf_of([pin_name $iterm]) [$net getName]
      if {$held} {
        set held_pins([pin_name $iterm]) 1
      }
    }
  }
}

set tree_pins {}
set register_pins {}
array set held_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
      set bterm [$block findBTerm [get_full_name $source]]
      walk [$bterm getNet]
    }
  }
}
set tree_pins [lsort -unique $tree_pins]
set register_pins [lsort -unique $register_pins]
puts "clock report: [llength $tree_pins] tree pins, [llength $register_pins] register clock pins"
if {![llength $register_pins]} {
  puts "FAIL clock report: no clock tree found from the clock ports"
  exit 1
}

# registers of a leaf net, of the leaves beside it and behind the clock gate above it
proc leaf_registers {net_name} {
  global register_pins leaf_of
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set name [pin_name $iterm]
    if {[info exists leaf_of($name)]} {
      lappend pins $name
    }
  }
  return $pins
}

proc gate_above {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return NULL
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return NULL
    }
    set net $input
  }
  return NULL
}

proc gate_registers {gate} {
  global leaf_of
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set name [pin_name $iterm]
      if {[info exists leaf_of($name)]} {
        lappend pins $name
      } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# The pin properties give the worst over all scenes, so each scene's figures are read from its reports.
proc arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  set latest ""
  foreach {- rise} [regexp -all -inline {\^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {$latest eq "" || $rise > $latest} {
      set latest $rise
    }
  }
  if {$latest eq ""} {
    error "clock report: no rising clock arrival at $pin in $scene"
  }
  return $latest
}

proc slew {pin scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "clock report: no slew at $pin in $scene: $text"
  }
  return [expr {1000.0 * max($rise, $fall)}]
}

proc mean_arrival {pins scene} {
  if {![llength $pins]} {
    return ""
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc difference {arrival mean} {
  if {$mean eq ""} {
    return "      -"
  }
  return [format "%+7.3f" [expr {$arrival - $mean}]]
}

# new flops
set channel [open $::env(CLOCK_FLOPS)]
set flops [lsearch -all -inline -not -exact [split [string trim [read $channel]] \n] ""]
close $channel

set report [open $out/clock_report.txt w]
puts $report "clock arrival of the new flops in mode func, ns, and its difference to the mean of the other registers on"
puts $report "the same leaf, on the leaves of the same parent net and behind the same clock gate"
set missing {}
set groups {}
set held {}
foreach flop $flops {
  set inst [$block findInst $flop]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    lappend missing $flop
    continue
  }
  set pin [pin_name [$inst findITerm CLK]]
  if {![info exists leaf_of($pin)]} {
    lappend missing $flop
    continue
  }
  set leaf_net [$block findNet $leaf_of($pin)]
  set leaf [driver_of $leaf_net]

  # A flop behind a gate that is held off is timed at the gate's clock pin, which is where the flop takes its clock
  # once the gate is enabled. Its leaf is the one that the gate joins, where clock gates are compared as well as
  # registers, because many such leaves clock gates alone.
  set timed $pin
  if {[gated_off $leaf]} {
    lappend held $flop
    set timed [pin_name [$leaf findITerm CLK]]
    set leaf_net [[$leaf findITerm CLK] getNet]
    set leaf [driver_of $leaf_net]
    set own {}
    foreach iterm [$leaf_net getITerms] {
      set name [pin_name $iterm]
      if {$name ne $timed && ([info exists leaf_of($name)] || ([$iterm isInputSignal] &&
          [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]))} {
        lappend own $name
      }
    }
  } else {
    set own [lsearch -all -inline -not -exact [leaf_registers [$leaf_net getName]] $pin]
  }

  set neighbours {}
  set parent NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set parent [$iterm getNet]
    }
  }
  if {$parent ne "NULL"} {
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getInst] eq $leaf} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend neighbours {*}[leaf_registers [[$output getNet] getName]]
        }
      }
    }
  }

  set gate [gate_above $leaf_net]
  set behind {}
  if {$gate ne "NULL"} {
    set behind [lsearch -all -inline -not -exact [gate_registers $gate] $pin]
  }
  dict set groups $flop [list $timed [$leaf getName] [[$leaf getMaster] getName] $own $neighbours $gate $behind]
}

if {[llength $held]} {
  puts $report "[llength $held] of the flops are behind a clock gate whose enables are tied low, so no clock reaches them."
  puts $report "Each is timed at the clock pin of its gate, against the other clock pins of the leaf that the gate joins"
  puts $report "(registers and clock gates) and the registers beside it and behind the gate above it."
}
puts $report ""

foreach corner {slow fast} {
  set scene func_$corner
  puts $report [format "%-70s %7s %7s %7s %7s  %s" "func_$corner" arrival leaf beside gate "leaf driver, registers on the leaf, beside, behind the gate"]
  dict for {flop group} $groups {
    lassign $group pin leaf master own neighbours gate behind
    set arrival [arrival $pin $scene]
    set gate_name [expr {$gate eq "NULL" ? "no gate" : [$gate getName]}]
    puts $report [format "%-70s %7.3f %s %s %s  %s (%s), %d, %d, %d (%s)%s" $flop $arrival \
      [difference $arrival [mean_arrival $own $scene]] [difference $arrival [mean_arrival $neighbours $scene]] \
      [difference $arrival [mean_arrival $behind $scene]] $leaf $master [llength $own] [llength $neighbours] \
      [llength $behind] $gate_name [expr {$flop in $held ? ", at [string map {\\ ""} $pin]" : ""}]]
  }
  puts $report ""
}
foreach flop $missing {
  puts $report "FAIL clock report: new flop $flop has no clock pin on a tree"
}

# Slew at every tree pin, each scene on its own. A pin behind a gate that is held off has a slew but no clock
# yet. It is held to the same limit, because a fix that enables its gate clocks it as it stands, and its worst
# slew is given apart from that of the clocked pins.
set failures [llength $missing]
set held_count [array size held_pins]
puts $report "slew at the [llength $tree_pins] tree pins, limit $limit ps at the typical corner[expr {$held_count ?
  ", $held_count of them behind gates held off" : ""}]"
foreach corner $corners {
  foreach mode {func shift} {
    set worst_by_part {live {0.0 ""} held {0.0 ""}}
    set over {}
    foreach pin $tree_pins {
      set slew [slew $pin ${mode}_$corner]
      set part [expr {[info exists held_pins($pin)] ? "held" : "live"}]
      if {$slew > [lindex [dict get $worst_by_part $part] 0]} {
        dict set worst_by_part $part [list $slew $pin]
      }
      if {$corner eq "typical" && $slew > $limit} {
        lappend over [list $pin $slew]
      }
    }
    lassign [dict get $worst_by_part live] worst worst_pin
    lassign [dict get $worst_by_part held] held_worst held_pin
    puts $report [format "slew %s_%s: worst %.1f ps at %s%s%s" $mode $corner $worst [string map {\\ ""} $worst_pin] \
      [expr {$held_count ? [format ", behind gates held off %.1f ps at %s" $held_worst [string map {\\ ""} $held_pin]] : ""}] \
      [expr {$corner eq "typical" ? [format ", %d pins over %s ps" [llength $over] $limit] : ""}]]
    foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
      puts $report [format "  %.1f ps at %s" [lindex $item 1] [string map {\\ ""} [lindex $item 0]]]
    }
    if {[llength $over]} {
      set over_held [llength [lmap item $over { expr {[info exists held_pins([lindex $item 0])] ? 1 : [continue]} }]]
      puts $report "FAIL clock report: [llength $over] clock pins over $limit ps in mode $mode at the typical\
        corner[expr {$over_held ? ", $over_held of them behind gates held off" : ""}]"
      incr failures
    }
  }
}
close $report

set channel [open $out/clock_report.txt]
set lines [split [read $channel] \n]
close $channel
foreach line $lines {
  if {[string match "FAIL *" $line] || [string match "slew *" $line]} {
    puts $line
  }
}
if {$failures} {
  exit 1
}
puts "clock report: [llength $flops] new flops on the trees, every tree pin within $limit ps at the typical corner"
