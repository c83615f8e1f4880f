source constraints/func.sdc

# leaves 0.68 ns of the core period, which no leg of a crossing meets
set_clock_uncertainty -setup 8.0 [get_clocks clk]
