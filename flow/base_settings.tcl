# spare islands
set spare_islands 33
# cells of one island, placed in this order: the flops and their clock gate, then the largest first
set spare_mix {
  flop sg13g2_sdfrbpq_1 1
  clock_gate sg13g2_slgcp_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
}
set spare_tie sg13g2_tielo
# the island's flops take the clock gate's output, and the gate joins a leaf of the core clock tree
set spare_gate_clock CLK
set spare_gate_output GCLK
set spare_flop_clock CLK
set clock_leaf_pattern clkbuf_leaf_*
set clock_pad u_pad_clk
# the library's fanout limit
set tie_fanout 8
# an island's cells stay within this distance of its centre
set island_reach 150.0
# free sites kept on either side of a spare or tie cell
set spare_spacing_sites 2
# a neighbour's net that must make way for pin access counts as this much distance
set access_cost 40.0

# decoupling, widest first
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}

# site rule
# Metal1 space for a line over 0.3 um wide (0.18 um below that, M1.b), the widest case a decap finger meets
set site_spacing 0.22

# clock leaf moved to another net of its tree
# Revision 1 hung eco_leaf_3 on the sg13g2_buf_1 of clknet_11_39, whose neighbours leave no site to widen it.
# clknet_11_41, 85 um away at the same level, is driven by an sg13g2_buf_2 with three loads.
set rehung_leaves {eco_leaf_3 clknet_11_41__f__00463_}
