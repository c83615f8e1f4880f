source flow/libraries.tcl
source flow/views.tcl
source flow/used_spares.tcl
set used [used_spares chains]
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# Spare flops of the base (spare_I_flop_K) are kept off the chains, with their scan input and enable tied low, but
# for those in use.
proc spare_flop {name} {
  unused_spare_flop $name $::used
}

proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tielo* [[[$other getInst] getMaster] getName]]} {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# scan loads of a net, through the buffers and inverter pairs that repair put on it; an inverted one fails
proc next_load {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master -> kind]} {
      set output [lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
      lappend found {*}[next_load [$output getNet] [expr {$inverted ^ ($kind eq "inv_")}]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
      if {$inverted} {
        fail "[$inst getName] takes its scan data inverted"
      }
      lappend found $iterm
    }
  }
  return $found
}

# pads that a net drives, through buffers and inverter pairs
proc pads_reached {net {inverted 0}} {
  set pads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_pad_* [$inst getName]] && !$inverted} {
      lappend pads [$inst getName]
    } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName] -> kind]} {
      set output [lindex [lmap other [$inst getITerms] { expr {[$other isOutputSignal] ? $other : [continue]} }] 0]
      lappend pads {*}[pads_reached [$output getNet] [expr {$inverted ^ ($kind eq "inv_")}]]
    }
  }
  return $pads
}

# recorded chains
set recorded {}
set channel [open $::env(CHECK_CHAINS)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] chain position instance edge
  dict lappend recorded $chain $instance
}
close $channel

# traced chains, scan_in pad to scan_out pad
set seen {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set order {}
  while {1} {
    set loads [next_load $net]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads after [expr {[llength $order] ? [lindex $order end] : "scan_in"}]"
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      if {[lsearch [pads_reached [[$inst findITerm X] getNet]] u_pad_scan_out_$chain] < 0} {
        fail "chain $chain ends at [$inst getName], which does not drive scan_out\[$chain\]"
      }
      break
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $seen $name]} {
      fail "chain $chain passes [$inst getName] twice"
      break
    }
    dict set seen $name $chain
    lappend order $name
    if {[spare_flop $name]} {
      fail "$name is a spare flop on chain $chain"
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths [llength $order]
  if {![dict exists $recorded $chain] || [dict get $recorded $chain] ne $order} {
    fail "chain $chain differs from its record"
  }
  if {[llength $order] && [string match *.stage1* [lindex $order end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $order end]"
  }
}

# every flop on a chain but the spares, which must be tied off, and the chains balanced
set flops 0
set spares {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $seen $name]} {
    incr flops
  } elseif {![spare_flop $name]} {
    fail "[$inst getName] is on no chain"
  } else {
    set scan_in [tie_driver [$inst findITerm SCD]]
    set enable [tie_driver [$inst findITerm SCE]]
    if {$scan_in eq "" || $enable eq ""} {
      fail "$name is a spare flop off the chains, but its scan input or enable is not tied low"
    }
    lappend spares [list $name $scan_in $enable]
  }
}
if {$flops == 0 || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths [join $lengths { }] for $flops scan flops"
}

if {[llength $spares]} {
  puts "spare flops not scanned, tied off from the chains:"
  foreach spare [lsort -index 0 $spares] {
    lassign $spare name scan_in enable
    puts "  $name: scan input from [expr {$scan_in eq "" ? "no tie cell" : $scan_in}],\
      scan enable from [expr {$enable eq "" ? "no tie cell" : $enable}]"
  }
}
foreach name [lsort $used] {
  if {[dict exists $seen $name]} {
    puts "used spare flop $name on chain [dict get $seen $name]"
  }
}
puts "chains [join $lengths { }], $flops scan flops[expr {[llength $spares] ? ", [llength $spares] spare flops not scanned" : ""}]"
if {[llength $failures]} {
  puts [join [lrange $failures 0 19] \n]
  puts "FAIL chains: [llength $failures] found"
  exit 1
}
puts "PASS chains"
