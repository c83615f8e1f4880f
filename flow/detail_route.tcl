source flow/corners.tcl
read_db $::env(FLOW_BUILD)/9_global_route.odb
read_modes 1
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# fillers
# Plain fill cells only, since the decap cells break the kit's rule M1.b. They go in ahead of the router,
# which then sees their rails.
filler_placement $filler_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(FLOW_BUILD)/10_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $::env(FLOW_BUILD)/10_antennas.rpt

# signal metal over the SRAMs
# Only Metal5 may cross an SRAM. Wire that reaches a pin enters the outline by less than a micron at the
# pin edge, which is the bottom or the top as the macro is turned.
set problems 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  set pin_y [[[$inst findITerm A_CLK] getBBox] yMin]
  if {$pin_y - $y0 < $y1 - $pin_y} {
    incr y0 $dbu
  } else {
    incr y1 -$dbu
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getName] eq "Metal5"} continue
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        puts "[$layer getName] wire of [$net getName] over [$inst getName]"
        incr problems
      }
    }
  }
}
puts "signal shapes below Metal5 over the SRAMs: $problems"

write_db $::env(FLOW_BUILD)/10_detail_route.odb
write_def $::env(FLOW_BUILD)/10_detail_route.def
write_verilog $::env(FLOW_BUILD)/10_detail_route.v
if {$problems} {
  error "signal wire below Metal5 crosses an SRAM"
}
