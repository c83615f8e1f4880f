source flow/libraries.tcl
read_db $::env(IR_DATABASE)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out $::env(IR_OUT)
file mkdir $out

# power estimate
# No workload activity exists before routing, so every signal toggles in one clock cycle out of ten and
# the clocks run at their periods. The pads draw their own current from the pad ring, so the board loads
# are taken off the outputs. Before the clock tree is built each clock gate drives all its sinks and draws
# their switching current at one spot, which overstates the drop and the current density next to it.
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.1}]
set_power_activity -global -activity $activity -duty 0.5
set_load 0.0 [all_outputs]
report_power > $out/power.txt

# sources at the core supply pads
# The pad ring joins the supply rails of all pads, and the feeds to the core ring leave from those rails.
# Each supply pad feeds the grid at the nearest feed of its own net, and the rail between a pad and that
# feed is left out.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach {net_name pattern volts} {VDD u_pad_vdd_* 1.08 VSS u_pad_vss_* 0.0} {
  set net [$block findNet $net_name]
  set feeds {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getWireShapeType] ne "STRIPE"} continue
      if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] || [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
        lappend feeds $box
      }
    }
  }

  set channel [open $out/$net_name.sources w]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set pad [$inst getBBox]
    set best ""
    foreach feed $feeds {
      set distance [expr {abs([$feed xCenter] - [$pad xCenter]) + abs([$feed yCenter] - [$pad yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "FAIL ir: no feed of $net_name near [$inst getName]"
      exit 1
    }

    # the source sits on the outer end of the feed, over the rail of the pads
    set size [expr {min([$best getDX], [$best getDY])}]
    set x [$best xCenter]
    set y [$best yCenter]
    if {$x < [$core xMin]} {
      set x [expr {[$best xMin] + $size / 2}]
    } elseif {$x > [$core xMax]} {
      set x [expr {[$best xMax] - $size / 2}]
    }
    if {$y < [$core yMin]} {
      set y [expr {[$best yMin] + $size / 2}]
    } elseif {$y > [$core yMax]} {
      set y [expr {[$best yMax] - $size / 2}]
    }
    puts $channel [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($size) / $dbu}] $volts]
    puts [format "source %s %s at %.1f %.1f um, %.1f um from the pad" $net_name [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}]]
  }
  close $channel

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $out/$net_name.sources -enable_em -em_outfile $out/$net_name.em.csv \
    -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
}
