# hold margins
# The wide margin serves the SRAM inputs, whose hold times grow once the wires are extracted. Their clock
# pins take the difference as hold uncertainty on top of the constraints' 0.05 ns, and the repair works to
# the narrow margin of the registers.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    if {[$inst findITerm $pin] ne "NULL"} {
      lappend sram_clock_pins [get_pins [$inst getName]/$pin]
    }
  }
}
foreach mode {func shift} {
  set_mode $mode
  set_clock_uncertainty -hold [expr {0.05 + $hold_margin - $register_hold_margin}] $sram_clock_pins
}
set_mode func

# transition limit
# Repair keeps every net within this transition, well under the library's 2.5 ns, so that no weak driver is
# left on a long net where it costs a path a nanosecond once the wires are extracted.
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $repair_max_transition [current_design]
}
set_mode func
