# Revision 3: a metal-only change of revision 2 that uses more of its spare cells, with the copy of the sources
# patched for revision 1, revision 2 and then revision 3
include = "signoff/taranto_ocm.limits.toml"
design = "build/rev3/src/design.json"
patience = 4

[vars]
layout = "build/rev3/flow/final/taranto_ocm"

[files]
synth = "build/rev3/synth/taranto_ocm.v"
def = "$layout.def"
gds = "$layout.gds"

# the kit's views with the pad cells and bond pads added, as the flow reads them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# tester budgets for scan and for the pins in mode shift, a quarter of the 40 ns shift period
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "alarm"
modes = ["shift"]
output_ns = [0.0, 10.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_front_end_a.adc_toggle", "u_core.u_front_end_b.adc_toggle", "u_core.u_host_interface.u_register_file.read_ack", "u_core.u_host_interface.u_spi_slave.read_toggle", "u_core.u_host_interface.u_spi_slave.write_toggle"]
reason = "each ADC word and each SPI command is announced by a toggle that crosses through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_front_end_a.adc_word", "u_core.u_front_end_b.adc_word"]
to = ["u_core.u_front_end_a.x", "u_core.u_front_end_b.x"]
reason = "the captured ADC word holds for a whole data clock period and is taken on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_interface.u_spi_slave.mosi_bit", "u_core.u_host_interface.u_spi_slave.shift_in", "u_core.u_host_interface.u_spi_slave.command_address"]
to = ["u_core.u_host_interface.u_register_file.request_data", "u_core.u_host_interface.u_register_file.request_address"]
reason = "a command's address holds until the next transaction's first edge; a write's data comes from the shift register and the MOSI capture flop, so it holds only until the 49th edge, at least 40 ns after write_toggle, and the core takes it within about 35 ns (the toggle's 8.68 ns bound and three clk cycles); both are taken on the synchronized read or write toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_interface.u_register_file.read_data"]
to = ["u_core.u_host_interface.u_spi_slave.shift_out"]
reason = "read data holds until the next read and is loaded at the 24th edge only once the synchronized acknowledge has arrived"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset is the asynchronous input of each ADC domain's reset synchronizer, so those domains leave reset after the core"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n releases the SPI domain directly, because SCLK is idle while CS_N is high around the release and no edge can meet it; the other domains take it through reset_sync"

[[coverage.exclude]]
module = "loop_unit"
text = ["end else if (phase_total > 18'sd65535) begin"]
reason = "upper clamp of the code loop: F' is at most 33,278 at an epoch and corr at most 16,383, so phase_total is at most 49,661"

[[coverage.exclude]]
module = "acquisition"
text = ["default: begin"]
reason = "the search state register holds one of its five codes from reset on, and no input leads to the three unused codes"

[[coverage.exclude]]
module = "acquisition"
text = ["assign code3[k] = parity3 ? chips3[(k+1)/2] : chips3[(k-1)/2];"]
reason = "with NUM_CORRELATORS = 12 every window starts on the even half-chip N x p + 4w, so parity3 stays 0; remove this entry for an odd NUM_CORRELATORS"

[[coverage.exclude]]
module = "id_decoder"
text = ["if (res_req) begin"]
reason = "the register file opens the results window only once ready is set, which is when the decoder leaves initialization, so no host request arrives while it initializes"

# Each output pad drives the 10 pF board load, above the cap and slew limits its Liberty states (0.7 to
# 2.6 pF, 1.2 ns), though its tables reach 10 to 30 pF.
[[timing.macro_pin]]
name = ["u_pad_adc_a_cnv/pad", "u_pad_adc_b_cnv/pad", "u_pad_alarm/pad", "u_pad_irq/pad", "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad", "u_pad_spi_miso/pad"]
reason = "the board load of 10 pF lies within the output pads' delay tables but above their stated limits"

[decks]
extra_rules = false

[power]
# each core supply pad feeds the grid at its own strap, over the pad's supply rail
sources.VDD = [["TopMetal2", 2074.5, 1797.7], ["TopMetal2", 1306.5, 2074.5], ["TopMetal2", 1688.5, 2074.5], ["TopMetal2", 542.5, 284.5], ["TopMetal2", 924.5, 284.5], ["TopMetal2", 284.5, 445.4]]
sources.VSS = [["TopMetal2", 2056.0, 1876.0], ["TopMetal1", 1387.7, 2056.0], ["TopMetal1", 1767.7, 2056.0], ["TopMetal1", 628.6, 303.0], ["TopMetal1", 1007.7, 303.0], ["TopMetal2", 303.0, 553.0]]
# the pad ring supply is fed where the bond pad abuts one south IOVDD and one south IOVSS pad
sources.IOVDD = [["TopMetal2", 368.0, 141.5]]
sources.IOVSS = [["TopMetal2", 463.0, 141.5]]


# goals of revision 3: the goals of the earlier releases, and a change in the metals alone, with no cell added,
# removed, moved or resized
[[goal]]
figure = "power_mw"
max = 44.0

[[goal]]
figure = "placed_cells"
max = 44500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_ns"
min = 0.25

[frozen]
start = "build/rev2/flow/final/taranto_ocm.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
