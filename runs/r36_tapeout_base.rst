Tape-out base
=============

Runs r36 to r38 put decap and spare cells into the free sites of revision 1's final database (run r35's
layout, final DEF ``38eb625f…``) with every cell of revision 1 left in its place, and signed off the result
with its own configuration, ``signoff/taranto_ocm_base.toml``. The plan is the specification's Tape-out base
section and its review rows 32 to 39 of ``doc/design_review.rst``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it decided
   * - trials
     - before ``b4f8fd9``
     - Trials ahead of r36, recorded here for what they decided. Decap in every free gap of revision 1 after
       routing, with no site rule: 60,021 ``sg13g2_decap_8`` and 6,685 ``sg13g2_decap_4``, and the kit's
       Metal1 rules on the streamed GDS found no marker (below). A base whose spare clock gates could join
       any leaf of the core clock with room, 34 ps of hold lost behind the register file's start gate
       (below). Sign-off without the function and deck checks, which showed that decap and filler cells are
       not counted in the change's figures.
   * - r36
     - ``b4f8fd9``
     - Whole sign-off of the base from the make stages, with 31 islands of 14 (two spare flops each): 30
       checks passed and all ten goals met, and the record check failed, because ``runs/signoff.csv`` held no
       row of the base yet. The own clock report then found three spare flops' clock pins at up to 163 ps
       of slew at the typical corner, behind spare gates 50 um or more away from them (below).
   * - r37
     - ``d2e373c``
     - The base as it ships: 33 islands of 13 with one flop each, beside its leaf with the gate beside it,
       and two free sites beside every spare and tie cell. Whole sign-off with ``--record``: SIGNOFF PASS,
       30 checks passed and all ten goals met, 17 figures written to ``runs/signoff.csv``.
   * - r38
     - ``750f9b9``
     - Release run, ``make signoff`` from a clean checkout on 8 threads in 112 minutes: release 1.3 (final DEF
       ``82bd807a…``) and revision 1 (``38eb625f…``) rebuilt exactly and signed off again, then the base from
       revision 1's final database with the final DEF of r37 (``9a7dbd98…``), SIGNOFF PASS on its own
       configuration with r37's record compared (31 checks), and every own check and bad case passed
       (``excerpts/r38_release_verdicts.txt``, ``excerpts/r38_release_own_checks.txt``).

Cells
-----

.. list-table:: Cells added, run r37
   :header-rows: 1
   :widths: 34 12 18 36

   * - cell
     - count
     - capacitance, slow
     - counted by sign-off
   * - ``sg13g2_decap_8``
     - 59,286
     - 2,034.7 pF
     - no (physical cell)
   * - ``sg13g2_decap_4``
     - 6,611
     - 114.6 pF
     - no
   * - spare gates and flops, 33 islands of 13
     - 429
     -
     - yes
   * - ``sg13g2_tielo`` of the spares
     - 132
     -
     - yes

``scripts/decap_capacitance.py`` gives 34.32 and 17.34 fF at the slow corner (1.08 V) and 35.46 and 17.92 fF
at the typical corner, from the kit's cell netlists and MOS models. The 65,897 decap cells hold 2,149 pF at
the slow corner against the 235.1 pF that the chip switches per cycle (38.99 mW at 1.2 V and 115.2 MHz),
a ratio of 9.14; ``make base-report`` gives it by region (8.0 beside the SRAMs, 9.1 beside the gated
banks, 16.1 in the rest of the core).

Sign-off counts decap and filler cells in none of the change's figures. Both are CLASS CORE SPACER cells
with no signal pin, so the frozen check leaves them out of ``cells_added``, ``cells_removed`` and
``cells_moved`` (the fillers removed and the decap and filler cells placed do not appear), and
``placed_cells`` and ``cell_area_um2`` count no fill, decap or tap: 44,266 placed cells are revision 1's
43,705 and the 561 spare and tie cells, and the utilisation of 60.3% leaves decap out. The LVS check compares
every instance, decap included (129,722 instances).

Sites chosen and refused
------------------------

Decap went into every gap of four sites or more that held only filler, apart from the two sites kept free
beside each spare and tie cell. The site rule (no Metal1 signal shape within 0.22 um of the cell's Metal1)
refused no site, because signal routing starts on Metal2 and the only Metal1 signal shapes are the pads of
the Via1 stacks on cell pins, inside their own cells. 25,016 sites in gaps of one to three sites kept filler.

The spares took the free place nearest to their target by distance and pin access. In r37 three nets had
Metal2 within 0.22 um of a spare's pin; they alone were movable in the routing session, and the router moved
one of them. Every other net with wires was held as fixed shapes. The routing session ended with no
violation and the antenna check found none.

A trial before r37 packed island 16's thirteen cells and four ties into one pocket between the correlators.
The router, with every other net held, ended with a short on Metal5 between two of that island's tie nets
and did not mend it when both were routed again three times. With two free sites beside every spare the
island spreads and the session ends clean; the second routing pass stays in the stage for any net that
ends with a marker.

M1.b
----

No run of this project had placed decap before, so no marker gave the cause of the rule that kept decap out
of the fill. The trial above put decap into every free gap of the routed revision 1 without any site rule,
streamed the cells' GDS and ran the kit's Metal1 table (M1.a, M1.b, M1.e, M1.f, M1.g, M1.i) on it: no
marker. The kit's whole main deck without density on the same GDS found only the bond pads' Pad.fR markers,
which sign-off notes and does not count, and Metal1 pin off-grid markers inside the layout of the
``RM_IHPSG13_1P_256x32`` SRAM. Decap after routing can only break M1.b where a signal wire or via pad lies
within 0.18 um of a decap finger, which this flow's routing never puts into a filler site; the site rule
stays as the guard, and sign-off's DRC of the base with density is clean.

Clock leaves
------------

``eco_leaf_3`` moved from ``clknet_11_39__f__00463_`` (an ``sg13g2_buf_1``, whose right neighbour
``_29534_`` left no room to widen it) to ``clknet_11_41__f__00463_``. Each island's clock gate joined a leaf
that clocks registers alone, 33 different leaves. In the trial that allowed any leaf of the core clock, island 15's gate joined
``clknet_leaf_21__00463_``, an ``sg13g2_buf_1`` that drives the register file's start gates, and the fast
corner's hold slack fell from 0.109 to 0.076 ns on ``start_go_a`` to ``start_channel_b[2]``, the capture
clock 34 ps later. With registers-only leaves the worst hold is that of revision 1.

In r36 each island had two flops, placed beside the gate; where the second found its 35 free sites 50 um or
more away, the gate's ``sg13g2_slgcp_1`` drove up to 60 um of wire, and the clock report read 162.9 ps at
``spare_21_flop_0/CLK`` at the typical corner (limit 150 ps), three pins over. With one flop beside its gate
the worst such pin reads 70.3 ps.

.. list-table:: Worst slew at a pin of the clock trees, clock report
   :header-rows: 1
   :widths: 28 36 36

   * - corner
     - revision 1 (r35)
     - base (r37)
   * - slow
     - 228.3 ps at ``clkbuf_leaf_277__00463_/A``
     - 200.3 ps at ``u_pad_adc_b_dclk/p2c``
   * - typical (limit 150 ps)
     - 145.0 ps at ``clkbuf_leaf_277__00463_/A``
     - 133.2 ps at ``clkbuf_4_6__f__00543_/A``
   * - fast
     - 112.9 ps at ``clkbuf_9_1_0__00463_/A``
     - 113.4 ps at ``clkbuf_9_1_0__00463_/A``

The spare gates' own nets read at most 116.3, 70.3 and 43.2 ps at the three corners.

Before and after
----------------

.. list-table:: Revision 1 (r35) and the base (r37)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision 1
     - base
   * - func setup, slow / typical / fast (ns)
     - +0.478 / +1.907 / +1.874
     - +0.476 / +1.907 / +1.874
   * - hold, fast / slow (ns)
     - +0.102 / +0.332
     - +0.102 / +0.332
   * - shift setup, slow (ns)
     - +1.078
     - +1.078
   * - power at the workload (mW)
     - 38.91 (leakage 0.012)
     - 38.99 (leakage 0.062)
   * - static drop, VDD / VSS
     - 0.22% / 0.23%
     - 0.24% / 0.21%
   * - placed cells, cell area
     - 43,705, 866,447 um2
     - 44,266, 873,811 um2
   * - cells added / removed / moved / resized
     -
     - 561 / 0 / 0 / 0
   * - nets rerouted
     -
     - 201 (132 tie nets, 33 spare clocks, 33 leaf nets, 2 nets of ``eco_leaf_3``, 1 moved neighbour)
   * - wire length, vias
     - 3,076,256 um, 356,269 (r34)
     - 3,083,044 um, 358,079
   * - router, DRC, LVS
     - 0, 0, clean
     - 0, 0 with density, clean

From sign-off's report of r37:

::

   goals power_mw 38.994 (at most 44)
   goals placed_cells 44266 (at most 44500)
   goals cells_added 561 (at most 600)
   goals nets_rerouted 201 (at most 300)
   goals setup_slack_ns 0.47634 (at least 0.25)
   frozen clock_tree 0 changes
   lvs top/taranto_ocm compared 129722 instances, 44764 nets and 50 ports
   SIGNOFF PASS taranto_ocm_base: 30 passed; not applicable: rebuilt, levels, faults, record

.. image:: ../doc/images/base_cells.png
   :width: 600

The kit's extra DRC rules and antenna deck ran on the GDS of r37 (``make drc-extra-rules`` and
``make antenna-deck`` with ``RELEASE_GDS`` set to the base's). Every extra rule was clean in 39 minutes
(``excerpts/r37_drc_extra_rules.txt``), and the kit's antenna deck and its stricter copy found no marker
(``excerpts/r37_antenna_deck.txt``).
