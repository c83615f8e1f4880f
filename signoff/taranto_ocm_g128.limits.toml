# The 128 MHz grade: the same function, pads and outline, for 2.0 MS/s ADCs and codes at 250 kchip/s,
# with the core clock 64 times the ADC rate (7.8125 ns) and the convert and data clocks at 500 ns.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling, twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 7.8125

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_a_dclk"
modes = ["func"]
period_ns = 500.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_b_dclk"
modes = ["func"]
period_ns = 500.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_a_cnv"
modes = ["func"]
period_ns = 500.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "adc_b_cnv"
modes = ["func"]
period_ns = 500.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "adc_*_data*"
modes = ["func"]
input_ns = [0.0, 250.0]

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]

# one code at NUM_CORRELATORS = 12, ceil(2046 / 12) x 512 cycles
[[goal]]
figure = "bench_search_cycles"
max = 87552

# outline: the core fixed at RTL freeze (1,632.96 um square) with its ring and pad cells (242 um a side),
# a bond pad in front of every pad cell (70 um) and the seal ring inside the die edge (70 um): 2,397 um square
[[goal]]
figure = "die_area_um2"
max = 5745609
