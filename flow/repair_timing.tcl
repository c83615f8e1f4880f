source flow/corners.tcl
read_db $::env(FLOW_BUILD)/7_clock_tree.odb

# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
source $platform/setRC.tcl
source flow/settings.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $layout_dont_use

proc report_scenes {step} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $step $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
estimate_parasitics -placement
report_scenes tree

# late capture at the spi inputs
# The host launches mosi and cs_n on the falling sclk edge, which the pad passes about 0.7 ns later than the
# rising one, so a capture flop clocked at the mean arrival misses the 18 ns budget. Such a flop gets its
# clock through added buffers until its port path meets the margin, and stays within the 2% of the sclk
# period that a port register may stand from the mean.
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}
set spi_clock_pins [all_registers -clock spi_sclk -rise_clock spi_sclk -edge_triggered -clock_pins]
set spi_mean [expr {[tcl::mathop::+ {*}[lmap pin $spi_clock_pins { clock_arrival $pin }]] / [llength $spi_clock_pins]}]
set late_limit [expr {0.9 * 0.02 * [get_property [get_clocks spi_sclk] period]}]
foreach port {spi_mosi spi_cs_n} {
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 20 -scene func_slow] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] ne "D"} continue
    set flop [get_full_name [get_property $endpoint instance]]
    set clock_pin [get_pins $flop/CLK]
    set box [[$block findInst $flop] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set added 0
    while {[get_property $path slack] < $setup_margin && [clock_arrival $clock_pin] - $spi_mean < $late_limit} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $clock_pin] -location $location -buffer_name spi_capture_delay
      incr added
      estimate_parasitics -placement
      set path [find_timing_paths -to $endpoint -path_delay max -scene func_slow]
    }
    if {$added} {
      puts [format "%s: %d clock buffers ahead of %s, slack %.3f ns, clock %.3f ns after the mean" $port $added $flop \
        [get_property $path slack] [expr {[clock_arrival $clock_pin] - $spi_mean}]]
    }
  }
}

# repair at both corners in both modes
# The hold margin covers the SRAMs' inputs, whose hold times grow once the wires are extracted.
repair_design
repair_timing -setup -setup_margin $setup_margin
improve_placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes repaired
report_design_area

write_db $::env(FLOW_BUILD)/8_repair_timing.odb
write_def $::env(FLOW_BUILD)/8_repair_timing.def
write_verilog $::env(FLOW_BUILD)/8_repair_timing.v
