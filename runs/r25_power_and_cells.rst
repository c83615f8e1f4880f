Power and cell recovery
=======================

Runs r25 to r32 took the chip from release 1.2 (50.41 mW on the workload, 47,196 placed cells) to release
1.3 at the same clock, outline, pad ring, memories, correlator count and behaviour at the pins.
Three changes did it: tie cells grouped at the floorplan, global placement without timing, and 43 clock gates
in the RTL (specification, Clock gating), whose tree was then built with fuller leaves.
The power figures are sign-off's power check at the typical corner on the workload run of the bench, split
by ``scripts/power_groups.py``; the cell counts are the placed standard cells as sign-off counts them.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it decided
   * - r25
     - ``846b8e2``
     - Release 1.2's netlist with the tie cells grouped, timing-driven placement as before, to global route:
       44,377 cells, setup +0.312 ns at the slow corner on global routes.
   * - r26
     - ``819af13``
     - The same netlist with placement not timing-driven, to the final stage, and sign-off's power check:
       43,984 cells at global route with setup +0.790 ns, 44,314 cells at the end, 50.08 mW.
   * - r27
     - ``01c6fc3``
     - The gated RTL with the tree builder's own leaf clusters, to the final stage, and sign-off's power
       check: 43,545 cells, 40.17 mW, setup +0.951 ns in the flow's final report.
   * - r28
     - ``01c6fc3``
     - The tree stage alone on r27's scan-stitched layout with leaf cluster spans of 50, 100, 200, 400 and
       800 um (table below).
   * - r29
     - ``9742a7a``
     - The 200 um span, to the final stage, and sign-off's power check: 43,228 cells, 39.99 mW.
   * - r30
     - ``9742a7a``
     - Whole sign-off run on r29's layout with ``--record``: SIGNOFF PASS with 29 checks, the two goals met.
       The bus plan then failed (below), so the layout was not released.
   * - r31
     - ``9a3fd5f``
     - The SRAM ties on every other pin and the bus plan's naming fixed, to the final stage, and a whole
       sign-off run with ``--record``: SIGNOFF PASS with 29 checks, 38.74 mW, 43,461 cells, setup
       +0.553 ns; every own check passed. Its figures are in ``runs/signoff.csv``.
   * - r32
     - ``e4f6d0c``
     - Release run, ``make signoff`` from a clean checkout, 34 minutes on 8 threads: SIGNOFF PASS with 30
       checks, the record compared; every own check and bad case, the views and the picture passed. Its
       final DEF equals r31's (checksum ``82bd807a…``).

Tie cells
---------

Synthesis leaves one tie-high and one tie-low cell for the chip.
They hold 1,540 SRAM pins (the unused test and mask pins) and the reset pins of the 3,115 flip-flops that
have no reset.
Repair gave every SRAM pin a tie cell of its own (RSZ-9912 in the tree stage of r24: 1,540 added) and drove
the reset pins through a 450-buffer tree from one tie-high cell.
``flow/ties.tcl`` now gives each group of up to eight neighbouring pins of one instance its own tie cell at
the floorplan, and marks the SRAMs' ties do-not-touch, since repair otherwise split them again pin by pin
(the first try of r25 added 1,345).
4,665 tied pins of release 1.2's netlist hung on 592 tie cells.
On r30's layout the bus plan found two SRAM tie nets whose router had joined two neighbouring pins with a
Metal2 jog that ran 0.10 and 0.15 um inside the outline of a context SRAM::

   FAIL bus plan: Metal2 over u_core.u_context_a1.u_macro: net tie_lo_108_net, 1 shape, up to 0.10 um inside
   FAIL bus plan: Metal2 over u_core.u_context_b0.u_macro: net tie_lo_84_net, 1 shape, up to 0.15 um inside

A tie of an SRAM now takes every other pin of a run of sixteen, so no two of its pins are neighbours, and
r31's layout has no wire below Metal5 over an SRAM.
The same run reported three legs of the code window reaching no sink: repair names the few tie cells that it
still splits after a load (``u_core.u_acquisition.chips1[1]$_DFF_P__9``), and the bus plan, which dropped
everything from the ``$``, took that tie cell for the register ``chips1[1]``.
It now drops only a register's own suffix and stops where two cells read as one name.
In r31 4,670 tied pins hang on 597 tie cells, and the final layout has 606.

Placement
---------

Timing-driven global placement ran its own repair, which added 30,700 um2 of buffers (GPL-0107) for limits
that the repair after the tree meets anyway.
Without it (r26) the tree stage starts 4.4 ns short of the clock, but the repair that follows ends with more
slack and fewer cells than after timing-driven placement (r25):

.. list-table:: Release 1.2's netlist with grouped ties
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r25, timing-driven
     - r26, not timing-driven
   * - cells after repair
     - 43,964
     - 43,788
   * - cells at global route
     - 44,377
     - 43,984
   * - setup at the slow corner, global routes (ns)
     - +0.312
     - +0.790
   * - hold buffers of the global-route stage
     - 404
     - 177

Clock gates
-----------

The gates and their enables are in the specification (Clock gating); the review of that plan, with the
faults it found and their fixes, is rows 17 to 24 of ``doc/design_review.rst``.
Synthesis gives 34,396 cells (36,495 before), 55 clock gates (12) and 8,148 flip-flops (8,144; the four new
ones time the snapshot ports' read and station gates).

.. list-table:: Power by group (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - group
     - r24
     - r29
     - r31
     - change
   * - flip-flops
     - 28.68
     - 20.29
     - 20.23
     - -8.45
   * - clock tree (sign-off's clock power)
     - 11.12
     - 8.99
     - 8.17
     - -2.95
   * - SRAMs
     - 5.97
     - 5.96
     - 5.96
     - -0.01
   * - other standard cells
     - 4.17
     - 4.30
     - 3.90
     - -0.27
   * - pads
     - 0.48
     - 0.48
     - 0.48
     - 0
   * - total
     - 50.41
     - 39.99
     - 38.74
     - -11.67

.. list-table:: Flip-flop power by unit (mW)
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - r24
     - r31
     - change
   * - acquisition (correlators, snapshot ports, peak detector, code window)
     - 10.77
     - 5.20
     - -5.57
   * - tracking lanes A and B
     - 13.53
     - 12.47
     - -1.06
   * - host interface
     - 1.41
     - 0.24
     - -1.17
   * - ID decoder
     - 1.01
     - 0.71
     - -0.30
   * - front ends A and B
     - 1.60
     - 1.24
     - -0.36
   * - loop unit
     - 0.29
     - 0.31
     - +0.02

The flip-flops on the free-running clock fell from 4,172 (21.76 mW) to 2,661 (14.72 mW in r31), and those of
them in banks whose outputs change in under 2% of cycles from 1,793 (8.17 mW) to 410 (1.92 mW).
The lanes' context pipeline, 1,664 flip-flops that load in every cycle while a lane runs, keeps 9.5 mW.
The dump chain fell from 1.53 to 0.08 mW and the sums before the wrap from 0.66 to 0.20 mW (r29).

Clock tree
----------

With the gates the tree builder's own clusters left a third of the leaves with four or five pins, since a
gated bank's registers lie thinner than the free-running ones: r27 had 1,471 leaves for 8,160 sinks.
The tree stage was run alone on r27's layout with spans of the leaf clusters from 50 to 800 um (r28):

.. list-table:: Tree stage of the gated design (slow corner, placement estimates)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - leaf cluster span
     - tree cells
     - leaves
     - latency (ns)
     - skew (ns)
     - clock wire (mm)
   * - 50 um
     - 2,755
     - 2,040
     - 2.22 to 2.78
     - 0.564
     - 214
   * - 100 um
     - 2,194
     - 1,696
     - 2.17 to 2.72
     - 0.549
     - 218
   * - tree builder's own (r27)
     - 1,966
     - 1,471
     - 2.30 to 2.84
     - 0.537
     - 218
   * - 200 um (r29)
     - 1,829
     - 1,397
     - 2.12 to 2.68
     - 0.558
     - 208
   * - 400 um
     - 1,987
     - 1,474
     - 2.16 to 2.71
     - 0.554
     - 216
   * - 800 um
     - 1,988
     - 1,479
     - 2.14 to 2.69
     - 0.550
     - 214

200 um gave the fewest cells, leaves and wire and the shortest latency, and the flow takes it
(``clock_cluster_diameter``).
Against r27 it saved 317 cells and 0.18 mW at the end of the flow.
The tree of r31, on the placement that the changed ties gave, has 1,658 cells and 1,211 leaves, a latency of
2.58 to 3.00 ns and a skew of 0.41 ns at the tree stage.
Each gate is placed by the placer beside the bank that it drives, its clock pin is a sink of the top tree,
and its own subtree is built with the same rule.
The final report lists each gate's insertion and its registers' (``build/flow/11_final_timing.txt``); the
gates' clock pins lie 0.45 to 1.1 ns ahead of their registers in r29 and 0.53 to 1.28 ns in r31, and
sign-off's gating checks pass at every corner in both.

Cells by stage
--------------

.. list-table:: Placed cells
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - stage
     - r24
     - r26
     - r27
     - r29
     - r31
   * - synthesis
     - 36,495
     - 36,495
     - 34,396
     - 34,396
     - 34,396
   * - after repair
     - 45,850
     - 43,788
     - 42,395
     - 42,461
     - 42,005
   * - global route
     - 46,717
     - 43,984
     - 42,904
     - 42,626
     - 42,899
   * - first ECO round
     - 47,110
     - 44,281
     - 43,477
     - 43,187
     - 43,367
   * - final
     - 47,196
     - 44,314
     - 43,545
     - 43,228
     - 43,461

.. list-table:: Cells added after synthesis, by kind (``make added-cells``)
   :header-rows: 1
   :widths: 44 18 18 20

   * - kind
     - r24
     - r29
     - r31
   * - setup buffers and rebuilt logic
     - 4,384
     - 2,498
     - 1,874
   * - slew, load and fanout buffers
     - 2,869
     - 2,837
     - 3,619
   * - clock tree buffers and inverters
     - 1,832
     - 1,849
     - 1,678
   * - scan additions (scan enable tree)
     - 1,168
     - 1,127
     - 1,169
   * - tie cells
     - 1,540
     - 602
     - 606
   * - hold delay cells
     - 862
     - 1,025
     - 1,093
   * - buffers turned into delay cells
     - 23
     - 22
     - 11
   * - all logic cells added
     - 12,678
     - 9,960
     - 10,050

The setup buffers fell with the timing-driven placement's repair and with the enable multiplexers that the
gates replaced. Between r29 and r31 repair took about 600 cells from setup buffering to slew buffering on a
placement that differs only by the ties, so the split between those two kinds is not a design figure.
The hold delay cells rose: in r29 487 of them are on scan shift paths and 317 at SRAM inputs, where the
flow's margins of 0.05 ns for registers and 0.15 ns for SRAM inputs are kept; the first ECO round, timed on
sign-off's extraction, adds about 470 to 520 of them (270 in r26).
The 1.0 ns transition limit of the flow is kept.

Sign-off
--------

r31, whole sign-off run on the layout of ``9a3fd5f``::

   PASS  crossings    10 of 10 items passed, 77 s
   PASS  power        6 of 6 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 1558 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=38.744 ... setup_slack_ns=0.55274 hold_slack_ns=0.10213 ...
   SIGNOFF PASS taranto_ocm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r24
     - r30
     - r31
   * - power at the workload (mW)
     - 50.41
     - 39.99
     - 38.74
   * - placed cells
     - 47,196
     - 43,228
     - 43,461
   * - cell area (um2)
     - 882,535
     - 863,529
     - 863,154
   * - setup, slow corner, func (ns)
     - +0.748
     - +0.849
     - +0.553
   * - hold, fast corner (ns)
     - +0.112
     - +0.103
     - +0.102
   * - setup, slow corner, shift (ns)
     - +1.379
     - +1.631
     - +1.096
   * - clock latency, skew at the slow corner (ns)
     - 2.06, 0.69
     - 2.16, 0.59
     - 2.65, 0.45
   * - static IR drop (%)
     - 0.28
     - 0.25
     - 0.23
   * - signal wire (mm)
     - 3,300
     - 3,146
     - 3,046
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The crossing check accepts the gated destinations of the SPI command crossing (``request_data``,
``request_address``), whose gate's enable follows from the synchronized toggles.
The mutant survivors of the new logic and the bench runs that would catch them are in
``doc/verification.rst`` and ``signoff/pending``.

Setup at the slow corner fell from +0.849 ns in r30 to +0.553 ns in r31 on the same RTL and flow settings
but for the ties, and stays above the release's bound of +0.25 ns.
r31's worst path is the reset bound of 8.68 ns from the ``rst_n`` pad on the south edge to front end B's ADC
word registers on the east edge: 41 repeaters and two hold delay cells (0.83 ns) take it to 6.79 ns before the
gates of the reset path, and the fanout buffers after them to 7.88 ns, against 8.43 ns required::

   0.5527   slack (MET)   rst_n -> u_core.u_front_end_b.adc_word[1]$_DFF_PP0_/RESET_B, path delay group

Not done: no ATPG patterns (no ATPG tool), so the scan figures of the gates are the STIL flush test and the
capture check.
