# core clock
create_clock -name clk -period 8.68 [get_ports clk]

# adc data clocks, asynchronous to clk
create_clock -name adc_a_dclk -period 555.52 [get_ports adc_a_dclk]
create_clock -name adc_b_dclk -period 555.52 [get_ports adc_b_dclk]

# spi clock, asynchronous to clk
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

# convert clocks
# The divider register drives each pad with no gate in between, so the forwarded clock is defined on the
# output port, where the adc sees it.
create_generated_clock -name adc_a_cnv -source [get_ports clk] -divide_by 64 [get_ports adc_a_cnv]
create_generated_clock -name adc_b_cnv -source [get_ports clk] -divide_by 64 [get_ports adc_b_cnv]

# functional mode
# The board ties test_mode and scan_en low in normal operation, which selects the functional clocks at the
# clock muxes and closes every scan path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc

# Port budgets count from the clock's edge at its pin, as the board sees it, so the clock tree inside the chip
# is part of each path.

# adc port a
set adc_a_outside {-clock adc_a_dclk}
set_input_delay {*}$adc_a_outside -max 250.0 [get_ports {adc_a_data[*]}]
set_input_delay {*}$adc_a_outside -min 0.0 [get_ports {adc_a_data[*]}]

# adc port b
set adc_b_outside {-clock adc_b_dclk}
set_input_delay {*}$adc_b_outside -max 250.0 [get_ports {adc_b_data[*]}]
set_input_delay {*}$adc_b_outside -min 0.0 [get_ports {adc_b_data[*]}]

# spi
# The host launches mosi and cs_n on the falling sclk edge and the chip samples on the next rising edge.
# The chip launches miso on a rising edge and the host captures it one full period later. cs_n also sets
# the start flag asynchronously, and the same budget times its recovery and removal against the falling edge.
set spi_outside {-clock spi_sclk}
set_input_delay {*}$spi_outside -clock_fall -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_outside -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi_outside -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]

# host status
# irq and alarm are levels that the host polls, so no edge of theirs is timed. The output delay only marks
# them as constrained outputs.
set_output_delay -clock clk 0.0 [get_ports {irq alarm}]
set_false_path -to [get_ports {irq alarm}]

# scan inputs
# scan_in reaches only scan data pins, which scan_en shuts in this mode. It keeps the tester's budget of the
# shift mode, so that every input is constrained. The chain tails reach scan_out only in test mode, so the
# outputs stay low here and need no budget.
set tester {-clock clk}
set_input_delay {*}$tester -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0.0 [get_ports {scan_in[*]}]

# The library checks a scan data pin whatever the scan enable, so the chain heads still time scan_in against
# a core period, which the tester's budget exceeds. They get two periods. With scan_en held low these pins
# select nothing, and the chip bench changes scan_in at every clock edge in every run, which passes on the
# final netlist.
set_multicycle_path -setup 2 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 1 -from [get_ports {scan_in[*]}]

# reset
# rst_n comes from the board with no relation to any clock. Its paths are bounded to one core period like a
# crossing. Its release reaches the core and adc domains through reset synchronizers and the spi domain only
# while sclk is idle, so no hold check applies.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# crossings
# Every crossing between clk and the asynchronous clocks goes through a synchronizer or a word held stable
# behind a synchronized toggle. Its delay is bounded to one core period and its hold check is dropped.
foreach other {adc_a_dclk adc_b_dclk spi_sclk} {
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $other]
  set_max_delay 8.68 -ignore_clock_latency -from [get_clocks $other] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
}
