Second full sign-off run
========================

Run r07 took the layout rebuilt at commit dc0e8fd (port budgets from the pin edge, both modes read after the
tree, a whole reroute after repair, fill kept clear of drawn metal) through a whole sign-off run.
Timing, the grid, routing, LVS and the RTL comparison now pass.
The verdicts are in ``excerpts/r07_signoff_verdicts.txt`` and the failing items in
``excerpts/r07_signoff_failures.txt``.
The run still printed pending rows under which nothing failed any more (slack, rtl, lvs), and those rows are
removed.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r07
   * - setup slack, func, slow / typical / fast (ns)
     - +0.057 / +0.658 / +1.050
     - +1.081 / +1.688 / +1.733
   * - hold slack, func, slow / fast (ns)
     - +0.281 / +0.070
     - +0.285 / +0.067
   * - setup slack, shift, slow (ns)
     - +3.627
     - +1.722
   * - hold slack, shift, slow / fast (ns)
     - -0.450 / -0.208
     - +0.285 / +0.067
   * - clock latency, skew (ns)
     - 1.880, 0.748
     - 1.887, 0.619
   * - placed cells, cell area (um2), utilization
     - 44,139, 855,225, 59.6%
     - 45,092, 864,741, 60.0%
   * - router violations
     - 0
     - 0
   * - power (mW), static IR drop
     - 48.2, 0.43%
     - 48.3, 0.42% (5.0 mV)
   * - DRC markers
     - 25,179
     - 2
   * - LVS
     - 467 shorts
     - clean

What is left:

* ``drc``: two markers of M2Fil.h, Metal2 with its fill below 25% in the 800 um windows at (753, 1153)
  and (1153, 1153).
* ``gatesim``: the capture run on the final netlist fails from the random start seed3 (the captured
  snapshot matches no position of the model's stream); the other 15 netlist runs pass, and r05 passed all
  16. It is not diagnosed yet.
* ``goals``: bench_search_cycles 87,552 against the 65,536 locked for 16 correlators.
* ``record``: no ``runs/signoff.csv`` yet.

The project's own checks on this layout: the four-state run, TM2.bR, size, scan shift (four chains of
2,039 flops, chain 1 with its falling-edge flop shifts 2,038 cycles) and the chain record pass.
The IR check passes on the routed database (estimate 0.68% on VDD and 0.66% on VSS, worst via at 27% of
its DC limit) and with sign-off's currents (worst via at 57% of its limit).
The same estimate on the placed database, before the clock tree, reads 5.31% and via stacks over their
limit at the clock gates, which is why the check now reads the routed database.
The kit's extra DRC rules were left out of the run for time, as a release run above 10,000 cells does.

Run r08 (commit 6ee7e60) streamed the same routed layout again with the fill on a grid for each piece of the
room and ran only the drc and lvs checks.
DRC ran 591 rules with density and found no marker, and LVS compared 125,263 instances, 45,593 nets and 50
ports with no open, short or port fault (``excerpts/r08_drc_lvs.txt``).
The drc row is removed from the pending list.
The other checks of r07 were not run again on this GDS.
