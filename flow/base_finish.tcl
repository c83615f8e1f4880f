source flow/eco_finish.tcl

# A DEF does not keep dont_touch, so the spares and their ties get it again.
set marked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr marked
  }
}
puts "dont_touch: $marked spare and tie cells"
write_db $::env(ROUTE_INPUT).odb
