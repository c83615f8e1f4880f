# core clock at the scan shift rate
create_clock -name clk -period 40.0 [get_ports clk]

# test mode
# test_mode selects clk at every clock mux and bypasses the reset synchronizers. scan_en stays free, so
# shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

# tester
# The tester drives every data input and strobes every output within 10 ns of its clock edge, a quarter of the
# shift period, which leaves the rest of the period to the pads and the chip's own paths.
# Budgets count from the clock's edge at its pin. The SPI inputs meet only capture flops at their pads, whose
# clock arrives after the tree, so the tester changes them on the falling edge, half a period from the capture
# edge, as the host does in mode func.
set tester {-clock clk}
set driven [get_ports {scan_in[*] scan_en rst_n adc_a_data[*] adc_b_data[*]}]
set_input_delay {*}$tester -max 10.0 $driven
set_input_delay {*}$tester -min 0.0 $driven
set_input_delay {*}$tester -clock_fall -max 10.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$tester -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
