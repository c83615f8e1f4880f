source flow/libraries.tcl
if {[file extension $::env(IR_DATABASE)] eq ".def"} {
  read_def $::env(IR_DATABASE)
} else {
  read_db $::env(IR_DATABASE)
}

# every supply wire and via, in microns, for the current density check
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set channel [open $::env(IR_GEOMETRY) w]
puts $channel "net,kind,layer,top_layer,x0,y0,x1,y1,cuts,cut_area"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [format "%.4f,%.4f,%.4f,%.4f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      if {![$box isVia]} {
        puts $channel "[$net getName],wire,[[$box getTechLayer] getName],,$corners,0,0"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set cuts 0
      set cut_area 0.0
      foreach cut [$via getBoxes] {
        if {[[$cut getTechLayer] getType] eq "CUT"} {
          incr cuts
          set cut_area [expr {$cut_area + [$cut getDX] * [$cut getDY] / ($dbu * $dbu)}]
        }
      }
      puts $channel [format "%s,via,%s,%s,%s,%d,%.6f" [$net getName] [[$via getBottomLayer] getName] \
        [[$via getTopLayer] getName] $corners $cuts $cut_area]
    }
  }
}
close $channel
