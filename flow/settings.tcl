# floorplan
set target_utilization 0.52
set pad_depth 180.0
set ring_gap 60.0
set keepout_side 300.0
set macro_halo 10.0

# placement and routing
set signal_layers Metal1-Metal5
set placement_density 0.6
set layout_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
