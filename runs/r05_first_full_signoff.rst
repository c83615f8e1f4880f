First full pass and sign-off run
================================

The first layout to reach a filled GDS (r05, commit 637047f, layout built at the same commit) went through a
whole sign-off run in both modes at the slow, typical and fast corners.
It ended SIGNOFF FAIL with 22 checks passed.
The verdict lines are in ``excerpts/r05_signoff_verdicts.txt`` and the failing items in
``excerpts/r05_signoff_failures.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - r05
   * - setup slack, func, slow / typical / fast (ns)
     - +0.057 / +0.658 / +1.050
   * - hold slack, func, slow / typical / fast (ns)
     - +0.281 / +0.154 / +0.070
   * - setup slack, shift, slow (ns)
     - +3.627
   * - hold slack, shift, slow / fast (ns)
     - -0.450 / -0.208, one endpoint (spi_mosi into its capture flop)
   * - clock latency, skew (ns)
     - 1.880, 0.748
   * - placed cells, utilization
     - 44,139, 59.6%
   * - router violations, overflow
     - 0, 0
   * - power at the workload, typical corner (mW)
     - 48.2
   * - static IR drop (sign-off, typical corner)
     - 0.43% (5.2 mV)
   * - DRC markers
     - 25,179

What passed: lock, design, bench, coverage, mutants, gatesim, size, structure, crossings, equiv, placement,
macros, routing, antenna, power, ir, corners, parasitics, clocks, electrical, constrained and exceptions.

What failed, with the cause and what followed:

* ``sdc``: every port budget read from the mean clock arrival at the registers, while at pads sign-off
  counts budgets from the clock's edge at its pin (adc data [1.42, 251.4] ns against [0, 250], spi_miso
  [-1.46, 18.54] against [0, 20]).
  The constraints now give every port delay against its clock alone, so the tree inside the chip is part of
  each path, and the SPI inputs in mode shift change on the falling tester edge.
* ``grid``: the run had no feed points.
  ``power.sources`` now names the feeds of VDD and VSS where they leave the pad ring rails, and the bond pad
  side of one IOVDD and one IOVSS pad; the grid check then passes (``--only grid``).
  The grid reaches the pad ring at six points only, on the west and east edges, so the drop figure rests
  on those points and leaves the pad rails out.
* ``slack``: hold in mode shift on spi_mosi, whose tester budget then counted from the rising edge.
* ``drc``: 25,179 markers, all of them the fill spacing rules M1Fil.c, M3Fil.c, M4Fil.c and M5Fil.c (fill
  closer than 0.42 um to drawn metal).
  No other rule fired.
* ``lvs``: 467 shorts, at the same places as the fill markers, so the fill touches drawn wires.
* ``rtl``: 880 registers of the lanes and the decoder differ, and 780 have no partner by name, because
  synthesis joined equal start, stop and epoch pipelines and renamed the survivors.
  The equivalence check proves the netlist equal to the RTL with registers free, so those modules are now
  listed as retimed.
* ``record``: no ``runs/signoff.csv`` yet.
* ``goals``: bench_search_cycles 87,552 against the locked 65,536, open (see ``r01_first_synthesis.rst``).

Run r06 timed a layout rebuilt from the same scripts with the new constraints (``--only`` the timing
group).
``sdc`` then passes, setup in mode func is +1.130 ns at the slow corner, and every hold and removal miss
is at an input port whose budget now counts from the pin edge: scan_in into the chain heads (-1.52 ns,
32 endpoints in func and 358 in shift at the slow corner), rst_n removal at the reset synchronizers in mode
shift (-0.72 ns) and spi_cs_n removal at the SPI start flag (-0.67 ns).
The flow's hold repair does not see these paths as failing, which is the next item to find.
The lines are in ``excerpts/r06_timing.txt``.

Not checked in these runs: the fill and seal ring against the kit's extra rules (left out for time, as a
release does above 10,000 cells), and the antenna rule with the stricter copy of the deck.
