# A copy of the database in which the leaf in front of the first new flop is the smallest buffer and also
# drives the registers of the leaves beside it. The moved pins have no parasitics on their new net, so only
# their pin load is added.
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]

set channel [open $::env(CLOCK_FLOPS)]
set flop [lindex [split [string trim [read $channel]] \n] 0]
close $channel

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set net [[[$block findInst $flop] findITerm CLK] getNet]
set leaf [driver_of $net]
set parent [[$leaf findITerm A] getNet]
set moved 0
foreach iterm [$parent getITerms] {
  set sibling [$iterm getInst]
  if {[$iterm isOutputSignal] || $sibling eq $leaf || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} continue
  foreach load [[[$sibling findITerm X] getNet] getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
      $load disconnect
      $load connect $net
      incr moved
    }
  }
}
set was [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "weak leaf: [$leaf getName] in front of $flop, $was made sg13g2_buf_1, $moved registers moved onto it from\
  the leaves beside it, [llength [$net getITerms]] pins on [$net getName]"
write_db $::env(CLOCK_WEAK_DATABASE)
