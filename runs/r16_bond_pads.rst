Bond pads, sawn-die outline and closure on it
=============================================

Runs r16 to r22 took the chip to the outline of release 1.1: a 70 um bond pad in front of every pad
cell, the kit's seal ring inside the die edge, and a die of 2,359 um square (5,564,881 um2, goal at most
5,745,609 um2).
The core keeps its 1,632.96 um side and its corner on the 30.24 um site grid from the die origin, so the
pad ring moved out by 120.96 um and the core stands 0.14 um south-west of the die's centre.
r22 is the release run, ``make signoff`` from a clean checkout of ``d09621d``.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it decided
   * - r16
     - ``cad9f9b``
     - The new outline with release 1.0's placement and repair. Slow-corner setup read +0.097 ns after
       the third ECO round; DRC failed on the global densities, LVS passed with the bond pads.
   * - r17
     - ``8753ab8``
     - The correlator regions take each correlator's adders. Whole sign-off run: 28 checks passed, drc
       (densities) and record (new figures) failed.
   * - r18
     - ``ed29c61``
     - DRC only, on r17's layout with fill between the seal ring and the bond pads, drawn after the ring:
       clean with density.
   * - r19
     - ``ed29c61``
     - Layout with the 1.0 ns transition limit, figures written to ``runs/signoff.csv`` by the sign-off
       command's record run.
   * - r20
     - ``912bd2d``
     - First release run, stopped during sign-off once CI showed that checks reading netlists stopped on
       the bond pads.
   * - r21
     - ``117ed1a``
     - Release run: SIGNOFF PASS with 30 checks; the first own check after it stopped on the bond pad's
       missing LEF in the size check. The own checks, views and picture then passed on its layout with that
       fixed, and the kit's extra DRC rules and antenna deck ran on its GDS.
   * - r22
     - ``d09621d``
     - Release run, 45 minutes on 8 threads: SIGNOFF PASS with 30 checks (frozen, rebuilt,
       levels and faults not applicable), the record compared; every own check and bad case, the views
       with one outline and the picture passed. Its DEF, netlist and GDS equal r21's.

Outline and bond pads
---------------------

The floorplan places the pad cells 140 um in from the die edge and the router's pad command puts the kit's
bond pad in front of each, found by master and centred on its 70 um pad pin.
The command joins each bond pad to the net of the pin that it abuts and makes a terminal on it, supply
nets included; the supply terminals are removed again, since the netlist has no supply ports, and the
signal terminals move down to Metal5 over the bond pad.
The kit's seal ring is drawn over the whole die by its own script, boundary on the die edge, passivation
ring 25 to 29 um in and metal 32 to 37 um in, so the bond pads keep 33.6 um from it.
LVS compared every pin with the bond pads in place (r16, r17), and DRC noted 878 markers of the
recommended rule Pad.fR where each bond pad meets its pad cell, which sign-off does not count::

   note: not counted: 878 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

r16's DRC failed on the two global densities, since the die grew by 24% and fill was kept out of the
outer 70 um::

   fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1179.50, 1179.50) in taranto_ocm
   fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1179.50, 1179.50) in taranto_ocm

The densities were 34.81% and 14.69%.
Fill now reaches to 42 um from the die edge, 11.2 um from each bond pad opening (Pad.d1R).
Drawn before the ring, its tiles broke the fill spacing rules at the four die corners, where the ring's
corners reach further in than its sides (AFil.c, GFil.d, M1Fil.c to TM2Fil.c, 69 markers in a first r18
attempt); drawn after it, the tiles keep their spacing to the ring and r18 was clean.

The worst path of release 1.0
-----------------------------

r14's worst setup path ran from ``g_correlator[5].u_correlator.total_i[1]`` through the correlator's own
adder to ``total_i[18]``.
On the new outline with 1.0's scripts the same path was the worst again at global route, and the
register's output net showed why::

   Driver pins
    u_core.u_acquisition.g_correlator[5].u_correlator.total_i[1]$_DFF_P_/Q output (sg13g2_sdfrbpq_1) (1014, 1125)
   Load pins
    _42838_/B input (sg13g2_nand2_1) 0.003-0.003 (1002, 1442)
    _53656_/B1 input (sg13g2_a22oi_1) 0.003-0.003 (1053, 1094)
    u_core.u_acquisition.g_correlator[5].u_correlator.dump_out[4]$_DFF_P_/SCD input (sg13g2_sdfrbpq_1) 0.003-0.003 (1031, 1098)

The adder's first gate stood 317 um above the register, at the far edge of the correlator row, with the
rest of the adder spread between (y of 1,357 to 1,440 um), while the register stayed at the bottom edge
next to its dump-chain reader.
The net carried 131 fF at 0.83 ns of slew at global route, 166 fF and 1.06 ns on sign-off's extraction of
r14.
The placement regions took only the first four logic levels behind each group's registers, and the adder
is some twenty levels deep, so the rest of it was free to follow the replay words to the row's edge.
The correlator groups now take 32 levels: each correlator's adders join its region (66% full), the
placement density rises from 0.6 to 0.68 above that, and the net is 18 fF with the adder beside its
register.
At global route the worst clock path went from +1.13 to +1.17 ns, and after routing, on sign-off's
extraction, the slow-corner setup slack went from +0.07 to +1.25 ns before the ECO rounds (r16 against
r17), with 18% less wire than r14 (3.18 m against 3.89 m).

r17 still had 1,174 pins above 1.0 ns of transition at the slow corner, up to 1.72 ns, all with slack,
since repair held only the library's 2.5 ns.
Repair after the tree and in the ECO rounds now holds 1.0 ns in both modes.
On r19's last ECO round the worst transition outside the pad pins is 0.85 ns, for 1% more cell area, and the slow-corner
setup slack is +0.748 ns: the paths between +0.75 and +0.85 ns are the loop unit's power accumulator,
front end B's sums and lane A's visit registers, lengthened by the limit's buffers::

   u_core.u_loop_unit.power[11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)   10.147    9.398    0.749 (MET)
   u_core.u_front_end_b.sum_i[28]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   10.240    9.442    0.798 (MET)
   u_core.u_lane_a.visit_g1[5]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   10.165    9.345    0.820 (MET)

Checks once on the release GDS
------------------------------

The kit's extra DRC rules and its antenna deck ran once on the GDS of r21 (``make drc-extra-rules``,
``make antenna-deck``); r22 rebuilt the same layout, and a layout comparison found the two GDS files
identical. The excerpts are ``excerpts/r21_drc_extra_rules.txt`` and ``excerpts/r21_antenna_deck.txt``, and
r22's verdicts and own checks ``excerpts/r22_release_verdicts.txt`` and ``excerpts/r22_release_own_checks.txt``.
The extra-rules run passed in 50 minutes with no marker counted.
Its back-end report holds 878 markers of the recommended rule Pad.fR, "Min. recommended Metaln exit length
is 7.00 um", all where a bond pad meets its pad cell: a 4 um strip 3 to 7 um inside the pad cell across the
bond pad's width, once on each of Metal3, Metal4, Metal5 and TopMetal1 for all 72 pads (72 each), and in
485 pieces on Metal2 and 105 on TopMetal2.
They lie in the pad cell's own metal next to the abutting bond pad, since the kit's bond pad against the
kit's pad cell breaks this recommended rule; sign-off notes these markers inside its black boxes and does
not count them::

   Pad.fR_M3: 72
     taranto_ocm (333.00, 143.00) to (403.00, 147.00)
     taranto_ocm (428.00, 143.00) to (498.00, 147.00)
   Pad.fR_TM2: 105
     taranto_ocm (2212.00, 1192.00) to (2216.00, 1262.00)

Every other rule of the deck, its density rules and its 272 extra rules found nothing.
The kit's antenna deck and the stricter copy of it, which counts a diode only where one joins the net,
each ran 31 rules on the GDS and found no marker::

   build/checks/antenna/kit.lyrdb: 0 markers, in 0 of the 31 rules it holds
   build/checks/antenna/strict.lyrdb: 0 markers, in 0 of the 31 rules it holds

Comparison with release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - figure
     - r14 (release 1.0)
     - r17
     - r21 and r22
   * - setup slack, func, slow / typical / fast (ns)
     - +0.140 / +1.620 / +1.696
     - +1.250 / +1.600 / +1.676
     - +0.748 / +1.602 / +1.677
   * - setup slack, shift, slow (ns)
     - +1.539
     - +1.705
     - +1.379
   * - hold slack, fast / slow (ns)
     - +0.097 / +0.309
     - +0.106 / +0.321
     - +0.112 / +0.314
   * - clock insertion, skew at the slow corner (ns)
     - 2.257, 0.679
     - 2.055, 0.689
     - 2.064, 0.695
   * - clock slew at the registers, typical (ps)
     - 66.7
     - 74.1
     - 84.3
   * - port skew, clk / spi_sclk, slow (ns)
     - 0.054 / 0.624
     - 0.027 / 0.649
     - 0.016 / 0.655
   * - pins above 1.0 ns of transition, slow; worst
     - two nets cited at 1.06 and 1.21 ns, not counted
     - 1,174; 1.72 ns
     - 0; 0.85 ns
   * - static drop, VDD / VSS (sign-off, typical)
     - 0.28% / 0.34%
     - 0.29% (worst rail)
     - 0.28% / 0.26%
   * - own drop estimate at 1.08 V, VDD / VSS
     - 0.53% / 0.94%
     - not run
     - 0.55% / 0.61%
   * - worst grid current density, sign-off's currents
     - 56% (Via4, VSS)
     - not run
     - 44% (Via1, VDD)
   * - power at the workload (mW)
     - 51.9
     - 50.1
     - 50.4
   * - placed cells, cell area (um2), utilization
     - 45,367, 869,090, 60.1%
     - 45,071, 863,720, 59.9%
     - 47,196, 882,535, 60.7%
   * - logic cells added after synthesis; hold, setup, slew/load, tree
     - 11,456; 799, 5,948, 661, 1,494
     - not counted
     - 12,678; 862, 4,384, 2,869, 1,832
   * - signal wire (m), vias
     - 3.89, not read
     - 3.18, 356,290
     - 3.30, 370,300
   * - longest bus leg
     - tone word B to front end B, 2,688 um, +5.44 ns
     - not run
     - front end A write data to snapshot B, 2,336 um, +6.22 ns
   * - die, DRC, LVS
     - 2,117 um, 0 markers, clean
     - 2,359 um, 2 (densities), clean
     - 2,359 um, 0 markers, clean

Setup at the slow corner gained 1.1 ns from the correlator regions and gave 0.5 ns of it to the transition
limit's buffers; typical and fast setup, hold, and the port skews stay within noise of r14.
The clock tree is rebuilt on the new placement: its insertion is 0.19 ns shorter and its slew at the
registers 18 ps longer, well under the 150 ps limit, and the SRAM clock pins still run about 0.8 ns ahead
of their registers, which is most of the skew.
The VSS drop fell from 0.34% to 0.26% and the own estimate's from 0.94% to 0.61%: the pad straps are
19 um shorter, since the gap between the pad cells and the core shrank from 62 to 43 um, and the core's
current is spread differently.
The worst via's current density moved with the placement, from a Via4 of VSS in the correlator row
(56%) to a Via1 of VDD near the south edge of the core (44%).
Power fell by 1.5 mW with 15% less wire.
The added cells changed in kind: 1,564 fewer setup buffers, now that the correlators' adders sit by their
registers, and 2,208 more slew and load buffers for the 1.0 ns limit, 1.5% more cell area in all.
In the bus plan the port B tone word and offset lost 0.6 mm each, and front end A's write data to
snapshot B, 2.3 mm, is now the longest leg; the capture flops of both replay buses stand further from the
SRAMs' data pins (up to 146 and 212 um, against 80 and 67 um), with 1.83 and 1.64 ns of slack.
Mutants: 28 of 30 in every run; 18 of 20 control mutants in r14 and r17, 16 of 20 in r21 and 17 of 20 in
r22 (see below).


Not checked or left open
------------------------

* The flow's own extraction (``flow/final.tcl``, the hand-off SPEF views and the bus plan's timing) counts
  the pin shapes of each port's pad cell and bond pad as wire: 1.62 pF on every port net, where sign-off's
  extraction gives ``rst_n`` 0.24 pF. The flow's final report therefore reads misses on the paths from and to
  the ports (slow corner: -1.32 ns from ``rst_n`` in mode func, -1.84 ns to ``scan_out[3]`` in mode shift)
  and 3.9 ns of clock insertion from the slow input edge at the clock pad, where sign-off, on its own
  extraction, reads 2.05 ns and no miss. The hand-off SPEF carries
  the same excess on the 50 port nets.
* r20, the first release run (``912bd2d``), was stopped during sign-off: CI had shown that the constraint
  check and the equivalence check stopped on the bond pads, which have no Liberty or Verilog view, and the
  own checks that simulate the routed netlist would have stopped the same way. ``117ed1a`` gives them those
  views, and r21 ran from it.
* The mutant check's equivalence proofs run to a CPU-time limit, and the machine was running other jobs:
  r17 proved mutant 101 (the front end's mixer accumulation) equivalent and counted 110 as a survivor, the
  other way round from r14, with the same 18 of 20; r21, run beside the two DRC jobs below, proved only 106
  and counted 101, 103 and 110 as survivors beside 96, which no run proves, 16 of 20 (80%, bar 70%).
* The capture flops of both replay buses now stand up to 146 um (port A) and 212 um (port B) from the SRAM
  data pins, against 77 um in r14. Both legs still have 1.83 and 1.64 ns of setup slack
  (``doc/bus_plan.rst``).
* Slews were measured with the layout tool on sign-off's slow-corner extraction, limited to 0.6 ns to list
  them; sign-off's own electrical check holds the library's limits and passed in every run.
* The 72 bond pads have no antenna values (sign-off's antenna check notes it), and no Liberty view in the
  kit; the layout checks hold their geometry and nets instead.
