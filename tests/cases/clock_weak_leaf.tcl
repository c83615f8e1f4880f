# A copy of the database in which the leaf in front of a new flop is the smallest buffer and also drives the
# registers of the leaves beside it. The flop is the first in the list whose leaf has eight registers or more beside
# it. The moved pins have no parasitics on their new net, so only their pin load is added.
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

set channel [open $::env(CLOCK_FLOPS)]
set flops [split [string trim [read $channel]] \n]
close $channel

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the leaf buffer in front of a flop; a spare flop hangs behind its island's clock gate, so its leaf is the tree
# buffer in front of that gate
proc leaf_of {flop} {
  set leaf [driver_of [[[$::block findInst $flop] findITerm CLK] getNet]]
  if {[string match sg13g2_slgcp_* [[$leaf getMaster] getName]]} {
    set leaf [driver_of [[$leaf findITerm CLK] getNet]]
  }
  return $leaf
}

# register clock pins on the other leaf buffers of the same parent net
proc beside {leaf} {
  set loads {}
  foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
    set sibling [$iterm getInst]
    if {[$iterm isOutputSignal] || $sibling eq $leaf || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
    foreach load [[[$sibling findITerm X] getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

set flop [lindex $flops 0]
foreach candidate $flops {
  if {[llength [beside [leaf_of $candidate]]] >= 8} {
    set flop $candidate
    break
  }
}
set leaf [leaf_of $flop]
set net [[$leaf findITerm X] getNet]
set moved 0
foreach load [beside $leaf] {
  $load disconnect
  $load connect $net
  incr moved
}
set was [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "weak leaf: [$leaf getName] in front of $flop, $was made sg13g2_buf_1, $moved registers moved onto it from\
  the leaves beside it, [llength [$net getITerms]] pins on [$net getName]"
write_db $::env(CLOCK_WEAK_DATABASE)
