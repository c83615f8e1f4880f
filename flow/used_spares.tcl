# The spare cells that a revision puts to use, one a line in the file that USED_SPARES gives. A used spare flop is
# an ordinary scan flop.
proc used_spares {check} {
  if {![info exists ::env(USED_SPARES)] || $::env(USED_SPARES) eq ""} {
    return {}
  }
  if {![file isfile $::env(USED_SPARES)]} {
    puts "FAIL $check: no file $::env(USED_SPARES) of used spares"
    exit 1
  }
  set channel [open $::env(USED_SPARES)]
  set names {}
  foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match #* $name]} continue
    if {![regexp {^spare_[0-9]+_[a-z0-9_]+_[0-9]+$} $name] || [regexp {^spare_[0-9]+_tie_[0-9]+$} $name]} {
      puts "FAIL $check: unparsed line in $::env(USED_SPARES): $line"
      exit 1
    }
    lappend names $name
  }
  close $channel
  return $names
}

proc unused_spare_flop {name used} {
  expr {[regexp {^spare_[0-9]+_flop_[0-9]+$} $name] && $name ni $used}
}
