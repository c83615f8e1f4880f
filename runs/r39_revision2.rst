Revision 2
==========

Runs r39 to r41 made revision 2 as a metal-only change of the tape-out base (final DEF ``9a7dbd98…``): nine
spares of island 17 give CONTROL.loss_alarm, the new term of ``alarm`` and the ID ``0x0C4D0102``, and no cell
is added, moved, resized or removed. The plan is the specification's Revision 2 section and its review rows 40
to 50 of ``doc/design_review.rst``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it decided
   * - r39
     - before ``1845d00``
     - Trials on the stage's first form, which routed every changed net again whole. The first joined the
       flop's ``RESET_B`` to the nearest leaf of the tree from the ``rst_n`` pad (``net48``), which serves
       the SPI domain: sign-off's equiv and rtl checks failed on ``control[5]``'s reset and next state, and
       the frozen check on the spare clock gate, which then clocked nothing. With the reset taken from the
       tree of ``control[4]`` (``net1933``) and the gate listed, equiv, rtl and frozen passed, and a whole
       sign-off passed every check up to sdc before it was stopped for the review's finding 40 (below).
   * - r40
     - ``1845d00``
     - The stage as it ships, with the base's wires kept on the seven nets that only gain a pin. Whole
       sign-off with ``--record`` (29 minutes): SIGNOFF PASS, 30 checks passed and all ten goals met, 17
       figures written to ``runs/signoff.csv``.
   * - r41
     - ``8fca024``
     - Release run, ``make signoff`` from a clean checkout on 8 threads in 174 minutes: release 1.3
       (``82bd807a…``), revision 1 (``38eb625f…``) and the base (``9a7dbd98…``) rebuilt exactly and signed
       off again, then revision 2 from the base's final database with r40's final DEF (``e8a9ad17…``) and GDS
       (``44da36ad…``) byte for byte, the mask list with no base layer changed, SIGNOFF PASS on its own
       configuration with r40's record compared (31 checks), and every own check and bad case passed
       (``runs/excerpts/r41_release_verdicts.txt``, ``runs/excerpts/r41_release_own_checks.txt``).

Change
------

.. list-table:: Spares used, island 17
   :header-rows: 1
   :widths: 24 76

   * - spare
     - new connections
   * - ``spare_17_flop_0``
     - CLK ``clknet_leaf_0__00479_`` (was ``spare_17_clock``), RESET_B ``net1933``, SCE ``net6284``, SCD
       ``result1_pos[4]``, D ``rev2_control_next_5``, Q ``control[5]``, which also drives ``result0_pos[4]/SCD``
   * - ``spare_17_mux2_0``
     - A0 ``control[5]``, A1 ``net881``, S ``_22268_``, X ``rev2_control_next_5``
   * - ``spare_17_a21oi_0``
     - A1 ``control[5]``, A2 ``irq_status[3]``, B1 ``_26660_``, Y ``rev2_alarm_next_n``
   * - ``spare_17_inv_0``
     - A ``rev2_alarm_next_n``, Y ``rev2_alarm_next`` to ``alarm/D`` (was ``_26660_``)
   * - ``spare_17_inv_1``
     - A ``control[5]``, Y ``rev2_loss_alarm_n``
   * - ``spare_17_nor2_0``
     - A ``rev2_loss_alarm_n``, B ``_25028_``, Y ``rev2_control_read_5``
   * - ``spare_17_xor2_0``
     - A ``_25141_``, B ``rev2_control_read_5``, X ``rev2_read_next_5`` to ``read_data[5]/D`` (was ``_25141_``)
   * - ``spare_17_nor2_1``
     - A ``_25067_``, B ``eco_net7596``, Y ``rev2_read_next_1_n``
   * - ``spare_17_nand2_0``
     - A and B ``rev2_read_next_1_n``, Y ``rev2_read_next_1`` to ``read_data[1]/D`` (was ``_25067_``)

``eco7862/B`` leaves ``eco_net7596`` for ``spare_17_low_1``. The stage connected 35 pins and created nine
nets. Each used spare's inputs left ``spare_17_low_0`` to ``spare_17_low_3``, and ``result0_pos[4]/SCD`` left
``result1_pos[4]``.

Nets rerouted
-------------

Nine nets are new, seven nets of the base kept their wires and gained one branch each, and nine lost a pin and
were routed again whole. ``spare_17_clock`` lost its only load and its wire, so sign-off counts 26. Every base
segment of the seven kept nets is in revision 2's DEF, one of them (``net6284``) extended. Lengths are from
``make rev2-paths`` (``scripts/routed_nets.py``).

.. list-table:: Wires of the changed nets of the base (um)
   :header-rows: 1
   :widths: 30 10 30 30

   * - net
     - kept
     - base
     - revision 2
   * - ``_22268_``
     - yes
     - 69.2 (Metal2 to Metal4)
     - 197.5 (Metal4 105.4, Metal5 61.0)
   * - ``_25028_``
     - yes
     - 42.7 (Metal2, Metal3)
     - 112.3 (Metal4 26.9, Metal5 42.2)
   * - ``clknet_leaf_0__00479_``
     - yes
     - 71.7 (Metal2, Metal3)
     - 167.8 (Metal4 83.6, Metal5 10.6)
   * - ``net1933``
     - yes
     - 43.6
     - 102.5
   * - ``net6284``
     - yes
     - 62.4
     - 115.8
   * - ``net881``
     - yes
     - 243.8
     - 331.1
   * - ``irq_status[3]``
     - yes
     - 207.9
     - 286.4
   * - ``_25067_``
     - no
     - 106.5
     - 64.1
   * - ``_25141_``
     - no
     - 63.7
     - 59.9
   * - ``_26660_``
     - no
     - 210.4
     - 100.3
   * - ``eco_net7596``
     - no
     - 19.6
     - 34.4
   * - ``result1_pos[4]``
     - no
     - 56.5
     - 60.8
   * - ``spare_17_low_0`` to ``_3``
     - no
     - 194.6
     - 134.2

The nine new nets add 536 um, the longest ``rev2_alarm_next`` (183.7 um, Metal4 159.2). In all, the 25 nets
hold 2,303 um, 76% of it on Metal4 and Metal5, against 1,393 um for the 16 of the base before.
The first form of the stage, which routed all 25 again whole, gave 2,330 um, and the settings leaf 164 um on
Metal4 and Metal5.

The mask list (``make rev2-mask-list``) finds differences on Metal2 to Metal5 and Via1 to Via4 alone, fill
included, and none on Metal1, any base layer or the top metals.

.. list-table:: Layers that differ from the base, run r40's GDS
   :header-rows: 1
   :widths: 30 20 25

   * - layer
     - GDS layer
     - difference (um2)
   * - Metal2, its fill
     - 10/0, 10/22
     - 37.5, 84.6
   * - Metal3, its fill
     - 30/0, 30/22
     - 38.4, 70.8
   * - Metal4, its fill
     - 50/0, 50/22
     - 244.2, 1,838.2
   * - Metal5, its fill
     - 67/0, 67/22
     - 109.6, 1,650.8
   * - Via1, Via2, Via3, Via4
     - 19/0, 29/0, 49/0, 66/0
     - 1.3, 2.8, 2.2, 2.3

Before and after
----------------

.. list-table:: Base (r37) and revision 2 (r40), sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - revision 2
   * - setup slack, slow corner
     - +0.476 ns
     - +0.474 ns
   * - hold slack, fast corner
     - +0.102 ns
     - +0.102 ns
   * - power at the workload
     - 38.994 mW
     - 38.996 mW
   * - wire length
     - 3,083,040 um
     - 3,083,943 um
   * - IR drop
     - 0.24%
     - 0.24%
   * - DRC, LVS
     - clean, clean
     - clean, clean (30 checks passed)
   * - placed cells, cell area
     - 44,266, 873,811 um2
     - 44,266, 873,811 um2
   * - cells added, removed, moved, resized
     - 561, 0, 0, 0 (against revision 1)
     - 0, 0, 0, 0
   * - nets rerouted
     - 201 (against revision 1)
     - 26

The slack through each changed net (``make rev2-paths``, final extraction) is in the specification (Revision 2,
Wires and slack). The least is 0.857 ns of setup into ``read_data[5]`` and 0.120 ns of shift hold from
``result1_pos[4]`` into the new flop. The settings leaf's five other sinks arrive 28 ps later (2.900 to
2.928 ns) with 92 ps of slew, and a new wire beside the reset tree costs the chip's worst path 2 ps in
sign-off's timing (14 ps in the final stage's).

The picture ``doc/images/rev2_nets.png`` (``make rev2-picture``) shows the 25 routed nets over the base, with
island 17 enlarged: the used spares in red, the cells of the base that the change joins in blue.

Other decks and what was not checked
------------------------------------

The kit's extra DRC rules, which sign-off leaves out at this size, found nothing on r40's GDS (``make
drc-extra-rules``, 44 minutes, ``runs/excerpts/r40_drc_extra_rules.txt``), and neither the kit's antenna deck
nor its stricter copy found a marker (``make antenna-deck``, ``runs/excerpts/r40_antenna_deck.txt``). Scan test patterns for the new flop do not exist, as for every flop (integration notes, Not signed
off); the flush test and the shift and capture simulations cover its chain.
