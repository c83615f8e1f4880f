source flow/libraries.tcl
read_db $::env(FLOW_BUILD)/5_detail_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pad_net {pad pin} {
  set iterm [[$::block findInst $pad] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block ${pad}_$pin]
    $iterm connect $net
  }
  return $net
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

# the pad or clock mux that a flop's clock comes from
proc clock_root {inst} {
  if {[dict exists $::roots $inst]} {
    return [dict get $::roots $inst]
  }
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::roots $inst [$driver getName]
  return [$driver getName]
}
set roots {}
set core_clock u_pad_clk

# scan flops and their roles
# A synchronizer's first stage is followed in its chain by its own second stage, so that its output reaches
# nothing but that flop and no chain can end on it. A flop on the falling clock edge closes its chain. At the
# head it would take scan_in in functional mode as a crossing from clk, whose tester budget no bound of one
# core period can hold. At the tail it repeats its predecessor half a period later, so its chain shifts one
# bit fewer than it holds flops.
set flops {}
set first_stages {}
set falling {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$clock_driver ne "NULL" && [string match sg13g2_inv_* [[$clock_driver getMaster] getName]]} {
    lappend falling $inst
  } elseif {[regexp {\.stage1(\[\d+\])?\$} [$inst getName]]} {
    lappend first_stages $inst
  } else {
    lappend flops $inst
  }
}
set follows {}
set follows_by_first {}
foreach inst $first_stages {
  set second NULL
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      set second [$iterm getInst]
    }
  }
  if {$second eq "NULL" || $second ni $flops} {
    error "no second stage found after [$inst getName]"
  }
  dict lappend follows $second $inst
  dict set follows_by_first $inst $second
}
puts "scan flops: [expr {[llength $flops] + [llength $first_stages] + [llength $falling]}],\
  [llength $first_stages] synchronizer first stages, [llength $falling] on the falling edge"

# four chains in upright strips
# The strips split the flops west to east into equal counts. Chain 3 takes the west strip, as scan_in[3] and
# scan_out[3] are the westmost of their pads.
set chain_count 4
set total [expr {[llength $flops] + [llength $first_stages] + [llength $falling]}]
set by_x [lsort -integer -index 1 [lmap inst [concat $flops $falling] { list $inst [lindex [center $inst] 0] }]]
set strips [lrepeat $chain_count {}]
set tails [lrepeat $chain_count {}]
set taken 0
set strip 0
foreach entry $by_x {
  set inst [lindex $entry 0]
  set weight [expr {1 + ([dict exists $follows $inst] ? [llength [dict get $follows $inst]] : 0)}]
  if {$strip < $chain_count - 1 && $taken + $weight / 2.0 > ($strip + 1) * double($total) / $chain_count} {
    incr strip
  }
  if {$inst in $falling} {
    lset tails $strip [concat [lindex $tails $strip] [list $inst]]
  } else {
    lset strips $strip [concat [lindex $strips $strip] [list $inst]]
  }
  incr taken $weight
}

# serpentine order inside each strip
# Bands of eight rows are walked south to north, alternately west to east and east to west.
set band [expr {round(8 * 3.78 * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]
set chains {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set keyed {}
  foreach inst [lindex $strips $strip] {
    lassign [center $inst] x y
    set row [expr {($y - $core_y0) / $band}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set walk {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set inst [lindex $entry 0]
    if {[dict exists $follows $inst]} {
      lappend walk {*}[dict get $follows $inst]
    }
    lappend walk $inst
  }

  # Flops of the adc and spi domains are kept together where their first one falls, so that the chain only
  # crosses between clk and one of them, which the functional constraints bound. A block that would follow
  # another waits for the next clk flop.
  set order {}
  set placed {}
  set waiting {}
  foreach inst $walk {
    set domain [clock_root $inst]
    if {$domain eq $core_clock} {
      lappend order $inst
      if {[llength $waiting] && $inst ni $first_stages} {
        set domain [lindex $waiting 0]
        set waiting [lrange $waiting 1 end]
        lappend order {*}[lmap other $walk { expr {[clock_root $other] eq $domain ? $other : [continue]} }]
      }
    } elseif {$domain ni $placed} {
      lappend placed $domain
      if {[llength $order] && [clock_root [lindex $order end]] ne $core_clock || [llength $waiting]} {
        lappend waiting $domain
      } else {
        lappend order {*}[lmap other $walk { expr {[clock_root $other] eq $domain ? $other : [continue]} }]
      }
    }
  }
  if {[llength $waiting]} {
    error "no clk flop left in strip $strip to separate [join $waiting { and }]"
  }
  set order [concat $order [lindex $tails $strip]]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [clock_root [lindex $order $index-1]]
    set after [clock_root [lindex $order $index]]
    if {$before ne $after && $core_clock ni [list $before $after]} {
      error "chain of strip $strip steps from $before straight to $after"
    }
    set previous [lindex $order $index-1]
    if {$previous in $first_stages && [lindex $order $index] ni [dict get $follows_by_first $previous]} {
      error "[$previous getName] is not followed by its second stage"
    }
  }
  if {[lindex $order end] in $first_stages} {
    error "chain of strip $strip ends on [[lindex $order end] getName]"
  }
  lappend chains $order
}

# stitching
# The tail reaches its scan_out pad through an AND with test_mode, so that the output stays low in
# functional mode.
set test_mode [pad_net u_pad_test_mode p2c]
set and_master [$db findMaster sg13g2_and2_1]
set record [open $::env(FLOW_BUILD)/6_scan_chains.tsv w]
puts $record "chain\tposition\tinstance\tedge"
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set chain [expr {$chain_count - 1 - $strip}]
  set previous [pad_net u_pad_scan_in_$chain p2c]
  set position 0
  foreach inst [lindex $chains $strip] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set edge [expr {$inst in $falling ? "fall" : "rise"}]
    puts $record "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$edge"
    incr position
  }

  set output [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set old [$output getNet]
  $output disconnect
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  set tail_net [odb::dbNet_create $block scan_out_$chain\_gated]
  [$gate findITerm X] connect $tail_net
  $output connect $tail_net
  set pad_box [[$output getInst] getBBox]
  $gate setLocation [$pad_box xMin] [expr {[[$block getCoreArea] yMax] - round(10 * $dbu)}]
  $gate setPlacementStatus PLACED
  puts [format "chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $chain $position $chain $chain]

  # the tie and its inverter that held the pad low go once nothing else reads them
  while {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [driver_of $old]
    if {$driver eq "NULL"} break
    set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }] 0]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old [expr {$input eq "" ? "NULL" : $input}]
  }
}
close $record

# scan enable tree
# Every scan enable pin is reached through a balanced tree of buffers, which fans out by eight at most as the
# library's fanout limit asks. Each level splits its loads in halves along the longer side of their box,
# down to groups of eight, and puts a buffer at the centre of each group.
proc split_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set groups_below [expr {int(ceil([llength $loads] / double($size)))}]
  set half [expr {$size * ($groups_below / 2)}]
  concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      lappend loads {*}[enable_loads $output [expr {$inverted ^ ($kind eq "inv")}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } elseif {$inverted} {
      error "[$inst getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# The placer's repair left a deep string of buffers on the enable. It is taken out, and the tree below
# replaces it.
set scan_enable [pad_net u_pad_scan_en p2c]
set loads {}
foreach iterm [enable_loads $scan_enable 0] {
  $iterm disconnect
  $iterm connect $scan_enable
  if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
    lassign [center [$iterm getInst]] x y
    lappend loads [list $iterm $x $y]
  }
}
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
set level 0
while {[llength $loads] > 8} {
  set master [$db findMaster [lindex $sizes [expr {min($level, [llength $sizes] - 1)}]]]
  set next {}
  set index 0
  foreach group [split_groups $loads 8] {
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $scan_enable
    lappend next [list $input $x $y]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set loads $next
  incr level
}

global_connect
detailed_placement
check_placement -verbose

write_db $::env(FLOW_BUILD)/6_scan_stitch.odb
write_def $::env(FLOW_BUILD)/6_scan_stitch.def
write_verilog $::env(FLOW_BUILD)/6_scan_stitch.v
