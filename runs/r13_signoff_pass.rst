Sign-off pass
=============

Run r13 took the layout of commit c1c4c78 (data-flow regions, pad straps, SRAM clocks ahead, three ECO
rounds on sign-off's extraction) through a whole sign-off run, and run r14 the layout of commit 466f80f,
which adds the primed sample buffer and the bench's start fixes, built in a checkout of its own.
r14 ended with SIGNOFF PASS: 29 checks passed, frozen, rebuilt, levels and faults were not applicable,
and the record was written to ``runs/signoff.csv``.
The verdicts are in ``excerpts/r14_signoff_verdicts.txt`` and the main items in
``excerpts/r14_signoff_items.txt``; r13's are in ``excerpts/r13_signoff_verdicts.txt`` and
``excerpts/r13_signoff_failures.txt``.

r13 failed on two items.
The record row of the pending list had nothing under it once the run wrote the record, so it was removed.
gatesim failed the capture run on the synthesized netlist from random start seed2 with the signature of
run r07's failure:

::

   fail synth/test=capture: fails from seed2: BENCH FAIL, after: ERROR 6914158.8 ns: snapshot dee0 fd08 0e26 02fe ... matches no position of the model stream

The netlist that gatesim simulates loads every flop once at time zero, which raised ``adc_b_cnv`` at 0 ns.
The ADC model took that edge as a conversion, whose data clock pulse then used up one of the four pulses
that the bench skips after the reset, so port B took one word more.
The model now counts conversions only from the first reset, and r14's gatesim passed all 16 runs.
r13's setup slack of +0.035 ns led the ECO to aim at 0.1 ns, and r14 read +0.140 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r13
     - r14
   * - setup slack, func, slow / typical / fast (ns)
     - +1.081 / +1.688 / +1.733
     - +0.035 / +1.619 / +1.694
     - +0.140 / +1.620 / +1.696
   * - hold slack, func, slow / fast (ns)
     - +0.285 / +0.067
     - +0.319 / +0.116
     - +0.309 / +0.097
   * - setup / hold slack, shift, slow / fast (ns)
     - +1.722 / +0.067
     - +1.406 / +0.116
     - +1.539 / +0.097
   * - clock latency, skew at the slow corner (ns)
     - 1.887, 0.619
     - 2.464, 0.685
     - 2.257, 0.679
   * - placed cells, cell area (um2), utilization
     - 45,092, 864,741, 60.0%
     - 45,102, 866,006, 60.0%
     - 45,367, 869,090, 60.1%
   * - hold delay cells, logic cells added after synthesis
     - 1,037, 10,610
     - not counted
     - 799, 11,456
   * - static IR drop, VDD / VSS
     - 0.42% (fed at six pad-ring feeds)
     - 0.27% (worst rail)
     - 0.28% / 0.34% (fed at the 12 pads)
   * - worst current density of the grid, on sign-off's currents
     - 57% of the limit (a via)
     - not read
     - 56% of the limit (Via4 of VSS)
   * - power at the workload (mW)
     - 48.3
     - 51.6
     - 51.9
   * - router violations, DRC markers
     - 0, 2
     - 0, 0
     - 0, 0
   * - mutants, coverage
     - 28 of 30 and 18 of 20, 100% / 99.9%
     - 28 of 30 and 16 of 20, 100% / 100%
     - 28 of 30 and 18 of 20, 100% / 100%

The skew at the slow corner now includes the SRAM clock pins, which the tree clocks about 0.8 ns ahead of
their registers on purpose; between registers the spread stays near 0.1 ns.
The insertion delay grew by 0.37 ns against r07, since the tree now serves the regions' layout, and the
added logic cells by 846, most of them setup buffers of the correlator row and the three ECO rounds' hold
and load buffers (``make added-cells``).

The project's own checks on the r14 layout passed: bus plan, scan shift and capture, replay latency on the
RTL and the routed netlist (4 and 4 cycles), four-state, TopMetal2 spacing, size, drop and current density
(worst via at 56% of its limit on sign-off's currents), the chain record and the pad table, and each bad
case failed as required.
