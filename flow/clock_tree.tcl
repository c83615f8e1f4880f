source flow/corners.tcl
read_db $::env(FLOW_BUILD)/6_scan_stitch.odb
read_modes 0
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock gates and clock muxes keep their cells through the tree and every repair.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] || ([string match sg13g2_mux2_* $master] && [string match *_mux.u_cell [$inst getName]])} {
    $inst setDoNotTouch 1
  }
}

# slew, load and fanout ahead of the tree
estimate_parasitics -placement
repair_design

# trees
# The leaves drive eight pins at most, the library's fanout limit, and each tree behind a clock gate or mux
# is balanced against the rest. Only the root nets get the wider rule, since the trunk shares the channel
# between the context pairs with every lane net bound north.
clock_tree_synthesis -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_skew \
  -apply_ndr root_only

# A clock with few registers can be left without a tree of its own ahead of its mux, which sign-off reads as
# no tree at all.
foreach pad {u_pad_adc_a_dclk u_pad_adc_b_dclk u_pad_spi_sclk} {
  set net [[[$block findInst $pad] findITerm p2c] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${pad}_clock_buffer
    puts "$pad: buffer added ahead of its mux"
  }
}

proc capture_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
    }
  }
  return $flops
}

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# SRAM clocks ahead of their registers
# An SRAM input needs about 1 ns of hold at the slow corner, against about 0.2 ns below zero for a flop, while
# its read and write paths keep setup slack to spare. Each SRAM therefore moves up its own branch of the tree
# to the level that clocks it about sram_clock_advance ahead of its registers. A buffer at that level keeps
# the long wire off the tree, and a second one at the pins keeps the edge sharp. A level whose net already
# drives eight pins is passed over, to keep the fanout limit.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

estimate_parasitics -placement
set sram_clock_cell sg13g2_buf_8
set sram_clock_cells_delay 0.45
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set pins [lmap pin {A_CLK B_CLK} { expr {[$inst findITerm $pin] ne "NULL" ? [$inst findITerm $pin] : [continue]} }]

  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[capture_flops [$iterm getNet]]
    }
  }
  set arrivals [lmap flop [lsort -unique $flops] { clock_arrival [string map {\\ \\\\} [$flop getName]]/CLK }]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_advance - $sram_clock_cells_delay}]

  # the level of the branch nearest the target, with the polarity of the pins
  set net [[lindex $pins 0] getNet]
  set inverted 0
  set tap ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} break
    set arrival [clock_arrival [$driver getName]/[expr {[string match sg13g2_inv_* [[$driver getMaster] getName]] ? "Y" : "X"}]]
    if {!$inverted && [load_count $net] < 8 && ($tap eq "" || abs($arrival - $target) < abs($tap_arrival - $target))} {
      lassign [list $net $driver $arrival] tap tap_driver tap_arrival
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  if {$tap eq ""} {
    error "$name has no level of the clock tree to move to"
  }

  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap
  }
  set box [$tap_driver getBBox]
  insert_buffer -buffer_cell $sram_clock_cell -load_pins [lmap iterm $pins { get_pins $name/[[$iterm getMTerm] getName] }] \
    -buffer_name ${name}_tap_clock_buffer -net_name ${name}_tap_clock -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

  set pin_box [[lindex $pins 0] getBBox]
  set macro_box [$inst getBBox]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {([$macro_box yMin] - 5 * $dbu) / double($dbu)}]
  } else {
    set y [expr {([$macro_box yMax] + 2 * $dbu) / double($dbu)}]
  }
  insert_buffer -buffer_cell $sram_clock_cell -load_pins [lmap iterm $pins { get_pins $name/[[$iterm getMTerm] getName] }] \
    -buffer_name ${name}_pin_clock_buffer -net_name ${name}_pin_clock -location [list [expr {[$pin_box xMin] / double($dbu)}] $y]
  puts [format "%s: clock taken from %s at %.3f ns, aimed at %.3f ns" $name [$tap getName] $tap_arrival $target]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk
# From the south clock pad the trunk climbs the channel between the context pairs. Every trunk cell south of
# the pairs' north edge must lie in the channel.
proc macro_box {name} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *$name.* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
}
set channel_x0 [[macro_box u_context_a1] xMax]
set channel_x1 [[macro_box u_context_b1] xMin]
set channel_top [[macro_box u_context_a1] yMax]
set net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
while {1} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1} break
  set cell [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} break
  set box [$cell getBBox]
  puts [format "trunk %s %s at %.1f %.1f" [$cell getName] [[$cell getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  if {[$box yMax] < $channel_top && ([$box xMin] < $channel_x0 || [$box xMax] > $channel_x1)} {
    error "trunk cell [$cell getName] lies outside the clock channel"
  }
  set net [[lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
}
puts "trunk branches at [$net getName] into [llength $loads] loads"

# SRAM clocks against their capture flops
# Each SRAM's read data is registered at its pins, perhaps behind one buffer. The clock at the SRAM must
# reach it within the balance bound of those flops' mean arrival.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[capture_flops [$iterm getNet]]
    }
  }
  set arrivals [lmap flop [lsort -unique $flops] { clock_arrival [string map {\\ \\\\} [$flop getName]]/CLK }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sram [clock_arrival [$inst getName]/A_CLK]
  puts [format "%s: clock %.3f ns, %d capture flops %.3f to %.3f, mean %.3f" [$inst getName] $sram \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  if {abs($sram - $mean + $sram_clock_advance) > $sram_clock_balance} {
    error "[$inst getName] is clocked [format %.3f [expr {$sram - $mean}]] ns from its capture flops, not about -$sram_clock_advance"
  }
}

report_clock_skew -scenes func_slow
report_design_area

write_db $::env(FLOW_BUILD)/7_clock_tree.odb
write_def $::env(FLOW_BUILD)/7_clock_tree.def
