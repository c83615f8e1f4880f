source flow/corners.tcl
read_db $::env(PATHS_LAYOUT).odb
read_modes 1
source $platform/setRC.tcl

foreach corner {slow fast} {
  read_spef -name ${corner}_wires $::env(PATHS_LAYOUT)_$corner.spef
  foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner] -spef ${corner}_wires
  }
}

proc slack_through {net scene delay} {
  set paths [find_timing_paths -through $net -path_delay $delay -scene $scene]
  if {![llength $paths]} {
    return none
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

# worst slack through each changed net and its worst slew; a net that the layout lacks is listed as absent
set listing [open $::env(PATHS_NETS)]
set names [split [string trim [read $listing]] \n]
close $listing
set report [open $::env(PATHS_REPORT) w]
puts $report "net\tfunc_slow_setup_ns\tfunc_fast_hold_ns\tshift_slow_setup_ns\tshift_fast_hold_ns\tslow_slew_ns"
foreach name $names {
  set net [get_nets -quiet [string map {\\ {}} $name]]
  if {![llength $net]} {
    puts $report "$name\tabsent\tabsent\tabsent\tabsent\tabsent"
    continue
  }
  set row [list $name]
  foreach {scene delay} {func_slow max func_fast min shift_slow max shift_fast min} {
    lappend row [slack_through $net $scene $delay]
  }
  set slews [lmap pin [get_pins -quiet -of_objects $net] { get_property $pin slew_max }]
  lappend row [expr {[llength $slews] ? [format %.3f [tcl::mathfunc::max {*}$slews]] : "none"}]
  puts $report [join $row \t]
}
close $report
puts "paths: [llength $names] nets reported in $::env(PATHS_REPORT)"
