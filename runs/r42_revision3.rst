Revision 3
==========

Runs r42 to r44 made revision 3 as a metal-only change of revision 2 (final DEF ``e8a9ad17…``): five spares
of island 28 hold off the clear of a result slot's ``valid`` bit in the cycle after a write of that slot, and
one input of revision 1's ECO takes the ID read select again, so ID reads ``0x0C4D0103``. No cell is added,
moved, resized or removed. The plan is the specification's Revision 3 section and row 51 of
``doc/design_review.rst``.

Cause
-----

The register file samples a SCORE read in its execute cycle and sends ``result0_read`` or ``result1_read`` in
the next. A write of the slot in the execute cycle met no clear in its own cycle, so it set ``valid`` and, from
the old valid bit, ``overrun``; the clear of the next cycle then took ``valid`` from the new result. The read
returned the old score, and with the slot free before the write no overrun was set, so the result was lost to
a host that polls ``valid``. A sweep of a SCORE read across the write on revision 2's RTL shows it in the
write's cycle alone:

::

   ERROR 18634601.6 ns: search 0 code 6: SCORE read of slot 0 (valid before the write) -73.63 ns from the write edge read 00004705 (old 00004705, new 00004085), then POS valid 0 and overrun 1
   result_races: slot 0 valid: 2 before, 0 in the write's cycle, 2 after, 2 with no consistent outcome
   result_races: slot 0 free: 2 before, 0 in the write's cycle, 2 after, 2 with no consistent outcome
   run search_slots: 10 errors

With revision 3's RTL the same run gives 2 before, 2 in the write's cycle and 2 after for each slot and case,
and every read of the other slot in a write's cycle still clears its slot.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it decided
   * - r42
     - before ``2422b3d``
     - Trials. The change, routing and final stage gave the final DEF ``8c30a274…`` on 8 threads and on 6
       alike. A first whole sign-off failed sign-off's design check, since the bench had a thirteenth run and
       the check allows twelve; its equiv, frozen, timing and electrical checks passed, and it was stopped.
       With result_races moved into the search_slots run, a second whole sign-off passed every check up to
       coverage, but the gate-level runs of search_slots, then 64 ms of simulation with quarter-period steps,
       took over 20 minutes each on the final netlist, and it was stopped. The sweep now steps by half a
       period (38 ms).
   * - r43
     - ``3ca6317``
     - The stage as it ships. Whole sign-off with ``--record`` (59 minutes): SIGNOFF PASS, 30 checks passed and
       all ten goals met, 17 figures written to ``runs/signoff.csv`` (``runs/excerpts/r43_rev3_signoff.txt``).
   * - r44
     - ``29c12bf``
     - Release run from a clean checkout on 8 threads in 105 minutes: the final DEFs and GDS files of release
       1.3, revision 1, the base and revision 2 rebuilt byte for byte as r41 made them, revision 3 made with
       r43's final DEF (``8c30a274…``) and GDS (``22342563…``), both mask lists with no base layer changed,
       SIGNOFF PASS on ``signoff/taranto_ocm_rev3.toml`` with r43's record compared (31 checks), and every own
       check and bad case of revision 3 passed. The checkout was moved to ``6615f44``, which changes only the
       own checks' make rules, before they ran; at ``29c12bf`` ``rev3-checks`` would have needed the base's
       sign-off report (``runs/excerpts/r44_release_verdicts.txt``, ``runs/excerpts/r44_release_own_checks.txt``).

Change
------

.. list-table:: Spares used, island 28
   :header-rows: 1
   :widths: 24 76

   * - spare
     - new connections
   * - ``spare_28_inv_0``
     - A ``result0_read``, Y ``rev3_read_0_n``
   * - ``spare_28_a21oi_0``
     - A1 ``code_done_pulse``, A2 ``result_slot``, B1 ``rev3_read_0_n``, Y ``rev3_clear_0`` to ``_52735_/A1``
       (was ``result0_read``)
   * - ``spare_28_inv_1``
     - A ``code_done_pulse``, Y ``rev3_code_done_n``
   * - ``spare_28_o21ai_0``
     - A1 ``rev3_code_done_n``, A2 ``result_slot``, B1 ``result1_read``, Y ``rev3_clear_1_n``
   * - ``spare_28_nand2_0``
     - A ``rev3_clear_1_n``, B ``result1_pos[31]``, Y ``rev3_valid_1_hold_n`` to ``_52736_/B`` (was ``_26465_``)

``eco7862/B`` leaves ``spare_17_low_1`` for ``eco_net7596``. The stage connected 18 pins and created five nets,
and the used spares' inputs left ``spare_28_low_1`` to ``spare_28_low_3``. No flop, clock, reset or chain
changes.

Sixteen nets were routed with every other net held: five new, five of revision 2 that only gain pins and keep
their wires, and six that lose a pin and are routed again whole (``_26465_``, ``result0_read``, the three tie
nets of island 28 and ``spare_17_low_1``). The 16 hold 2,200 um, against 519 um for the 11 of revision 2
before; the legs between the peak detector and island 28 run mostly on Metal5 (``result0_read`` 296 um,
``result_slot`` 351 um, ``rev3_clear_0`` 274 um, ``rev3_valid_1_hold_n`` 249 um).

.. list-table:: Worst slack through the changed nets, from ``make rev3-paths`` (ns, slow setup, fast hold, slow slew)
   :header-rows: 1
   :widths: 34 22 22 22

   * - net
     - setup
     - hold
     - slew
   * - ``result_slot``
     - 4.233 -> 3.991
     - 0.200 -> 0.247
     - 0.273 -> 0.471
   * - ``result0_read``
     - 6.986 -> 6.397
     - 0.204 -> 0.269
     - 0.159 -> 0.424
   * - ``rev3_clear_0``
     - 6.397
     - 0.421
     - 0.639
   * - ``rev3_valid_1_hold_n``
     - 6.407
     - 0.395
     - 0.522
   * - ``eco_net7596``
     - 2.246 -> 2.200
     - 0.954 -> 0.952
     - 0.085 -> 0.119

The mask list (``make rev3-mask-list``) finds differences on Metal2 to Metal5 and Via1 to Via4 alone against
revision 2's GDS and against the base's, fill included, and none on Metal1, any base layer or the top metals.

Before and after
----------------

.. list-table:: Revision 2 (r40) and revision 3 (r43), sign-off figures
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision 2
     - revision 3
   * - setup slack, slow corner
     - +0.474 ns
     - +0.474 ns
   * - hold slack, fast corner
     - +0.102 ns
     - +0.102 ns
   * - power at the workload
     - 38.996 mW
     - 38.998 mW
   * - wire length
     - 3,083,943 um
     - 3,085,624 um
   * - IR drop, VDD and VSS
     - 0.24%, 0.21%
     - 0.24%, 0.21%
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - placed cells, cell area
     - 44,266, 873,811 um2
     - 44,266, 873,811 um2
   * - bench, coverage
     - 12 runs, 100% lines, 99.75% branches
     - 12 runs (search_slots with result_races), 100% lines, 99.75% branches
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Not checked
-----------

The sweep runs at one SCLK period (40 ns) and one phase of the SPI clock to the core clock per step, and only
the RESULTn_SCORE reads are swept. LOCK_LOST's read-clear acts in its sample cycle in the RTL and is not swept
here. The change script's simulation checks the wiring; the proof is sign-off's equiv and rtl
checks, with ``scan_en`` at 0. The new clear nets reach 0.52 and 0.64 ns of slew at the slow corner, within the
Liberty limit of 2.51 ns, and no spare buffer was used.
