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

# A spare flop of the base takes its clock through its island's clock gate, whose enable and test enable are tied
# low, so the timer sees no clock at it. Such a flop is listed apart.
proc held_off {pin} {
  if {![regexp {^(spare_[0-9]+_flop_[0-9]+)/CLK$} $pin -> flop]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst $flop]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  set gate ""
  foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
    if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    return 0
  }
  foreach enable {GATE SCE} {
    set tied 0
    set net [[$gate findITerm $enable] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tielo* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set findings {}
set spares 0
set heading ""
foreach line $lines {
  if {![string match "  *" $line]} {
    set heading $line
    continue
  }
  set name [string trim $line]
  if {[string match "*unconstrained endpoint*" $heading] && $name in $clock_sources} continue
  if {[string match "*unclocked*" $heading] && [held_off $name]} {
    incr spares
    continue
  }
  lappend findings "$heading $name"
}
if {$spares} {
  puts "constraints check ($mode): $spares spare flops unclocked behind their clock gates, which are held off"
}
if {[llength $findings]} {
  puts [join $findings "\n"]
  puts "constraints check ($mode): [llength $findings] findings"
  exit 1
}
puts "constraints check ($mode): every endpoint constrained"
