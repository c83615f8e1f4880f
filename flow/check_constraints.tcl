source flow/libraries.tcl
# The kit's bond pad has no Liberty view; this one gives it its one pin and no timing, so that the
# check finds every cell in a library.
read_liberty flow/bond_pad.lib
read_db $::env(FLOW_BUILD)/4_global_place.odb
read_sdc $::env(CHECK_SDC)

# every endpoint timed, every clock reaching its registers
set mode [file rootname [file tail $::env(CHECK_SDC)]]
set report $::env(FLOW_BUILD)/check_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
set channel [open $report]
set lines [split [string trim [read $channel]] "\n"]
close $channel

# A forwarded clock starts at its output port, which then shows as an endpoint without a check.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set findings {}
set heading ""
foreach line $lines {
  if {![string match "  *" $line]} {
    set heading $line
    continue
  }
  set name [string trim $line]
  if {[string match "*unconstrained endpoint*" $heading] && $name in $clock_sources} continue
  lappend findings "$heading $name"
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  puts "constraints check ($mode): [llength $findings] findings"
  exit 1
}
puts "constraints check ($mode): every endpoint constrained"
