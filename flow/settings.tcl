# floorplan
set target_utilization 0.52
set pad_depth 180.0
# The kit's seal ring takes the outer 70 um of the die and each pad cell has a 70 um bond pad in front of
# it, so the pad ring stands 140 um inside the die edge.
set seal_ring_width 70.0
# Fill stays this far inside the die edge, 5.6 um clear of the seal ring's inner metal (36.4 um in). The die's
# global Activ and GatPoly densities fall short of 35% and 15% without the fill between ring and bond pads.
set seal_ring_fill_margin 42.0
set bond_pad_master bondpad_70x70
set bond_pad_size 70.0
set pad_offset [expr {$seal_ring_width + $bond_pad_size}]
# The core ring takes 33 um outside the core (8 um offset, two 10 um rings 5 um apart); the gap leaves 10 um
# between it and the pad cells for the pad straps' vias.
set ring_gap 42.0
set keepout_side 300.0
set macro_halo 10.0

# placement and routing
# Metal1 keeps the cells' rails and pins, so signal routes start on Metal2; the router still reaches the
# Metal1 pins from there.
set signal_layers Metal2-Metal5
# The correlator regions hold each correlator's adders and are 66% full, so the target density must lie
# above that.
set placement_density 0.68
set layout_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
# The banks behind the clock gates are spread thinner than the free-running registers, and with the tree
# builder's own cluster span a third of the leaves drove four or five pins. A span of 200 um fills them:
# 1,397 leaves and 1,829 tree cells in place of 1,471 and 1,966, 208 mm of clock wire in place of 218 mm,
# and a latency of at most 2.68 ns in place of 2.84 ns (the tree stage of runs r27 and r29).
set clock_cluster_diameter 200
set clock_skew 0.1
# Each SRAM is clocked this far ahead of its registers, within the balance bound, since its inputs need
# about 1 ns of hold at the slow corner while its read and write paths have setup to spare. The levels of
# the tree stand 0.15 to 0.2 ns apart, and a level that already drives eight pins is passed over, so the
# nearest usable level can miss the aim by up to 0.3 ns.
set sram_clock_advance 0.8
set sram_clock_balance 0.3

# repair after the tree
set setup_margin 0.1
set repair_max_transition 1.0
set hold_margin 0.15
set register_hold_margin 0.05

# repair on the routed layout, timed on sign-off's extraction
set eco_setup_margin 0.1
set eco_limit_margin 15

# routing
set routing_adjustments {Metal1 0.3 Metal2 0.0 Metal3 0.05 Metal4 0.0 Metal5 0.05}
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_time_limit 3600
