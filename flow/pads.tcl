# pad order along each edge, south to north on the west and east edges, west to east on the north and south
set pad_rows {
  IO_WEST {
    adc_a_data_13 vdd_w0 vss_w0 adc_a_data_12 adc_a_data_11 adc_a_data_10 adc_a_data_9 adc_a_data_8
    adc_a_data_7 adc_a_data_6 adc_a_data_5 adc_a_data_4 adc_a_data_3 adc_a_data_2 adc_a_data_1 adc_a_data_0
    adc_a_dclk adc_a_cnv
  }
  IO_EAST {
    adc_b_data_13 adc_b_data_12 adc_b_data_11 adc_b_data_10 adc_b_data_9 adc_b_data_8 adc_b_data_7
    adc_b_data_6 adc_b_data_5 adc_b_data_4 adc_b_data_3 adc_b_data_2 adc_b_data_1 adc_b_data_0
    adc_b_dclk vdd_e0 vss_e0 adc_b_cnv
  }
  IO_NORTH {
    spi_sclk spi_cs_n spi_mosi spi_miso irq alarm scan_out_3 scan_out_2 scan_out_1 scan_out_0
    vdd_n0 vss_n0 iovdd_n0 iovss_n0 vdd_n1 vss_n1 iovdd_n1 iovss_n1
  }
  IO_SOUTH {
    iovdd_s0 iovss_s0 vdd_s0 vss_s0 iovdd_s1 iovss_s1 vdd_s1 vss_s1 clk rst_n test_mode scan_en
    scan_in_3 scan_in_2 scan_in_1 scan_in_0 iovdd_s2 iovss_s2
  }
}

# pad supplies, named before the ring is joined by abutment
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site \
  -offset $pad_offset

# Pads sit at an even pitch along each edge, rounded to the 1 um pad site.
set pad_width 80.0
set pad_pitch [expr {($die_side - 2 * ($pad_offset + $pad_depth)) / 18.0}]
foreach {row names} $pad_rows {
  set index 0
  foreach name $names {
    set start [expr {$pad_offset + $pad_depth + round($index * $pad_pitch + ($pad_pitch - $pad_width) / 2)}]
    place_pad -row $row -location $start u_pad_$name
    incr index
  }
}

place_corners sg13g2_Corner
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment

# A bond pad stands in front of each pad cell, supply pads too, centred on the pad cell's 70 um pad pin and
# abutting it on the die edge side. The pad cells are found by their masters.
set pad_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $pad_cells] != 72} {
  error "pads: expected 72 pad cells, found [llength $pad_cells]"
}
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_pad_size) / 2}] [expr {-$bond_pad_size}]] $pad_cells

# The bond pads take the net of the pad cell's pin that they abut, and each gets a terminal. The supply
# nets are no ports of the netlist, so the terminals that the command made for them go again; their bond
# pads stay on their nets.
foreach name {VDD VSS IOVDD IOVSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL"} {
    odb::dbBTerm_destroy $bterm
  }
}

# The terminals move from TopMetal2 down to Metal5 over the same bond pad, since no signal may use the top
# metals.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $metal5 {*}$corners
    $pin setPlacementStatus FIRM
  }
}
remove_io_rows
