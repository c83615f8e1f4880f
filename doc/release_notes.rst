=============
Release notes
=============

Release 1.7
===========

Release 1.7 ships revision 3, a metal-only change of revision 2. A RESULTn_SCORE read that the core performs in
the cycle of a write of its slot now returns the old score and leaves the new result with ``valid`` at 1 (and
``overrun`` set if the slot was valid), where revisions 0 to 2 cleared the new result's ``valid``. ID reads
``0x0C4D0103``; every other register, pin and timing is revision 2's. Five spare cells of island 28 hold off the
clear of a slot's valid bit in the cycle after a write of that slot, one input of revision 1's ECO takes the ID
read select again, and no cell is added, removed, moved or resized. Run r43 signed revision 3 off with
``signoff/taranto_ocm_rev3.toml`` and wrote its record: SIGNOFF PASS, 30 checks, all ten goals met (no cell
added, removed, moved or resized, 16 nets rerouted, 44,266 placed cells, 39.00 mW, setup +0.474 ns at the slow
corner, hold +0.102 ns at the fast corner). The release run r44 (105 minutes on 8 threads, from a clean checkout of commit ``29c12bf``)
rebuilt release 1.3, revision 1, the base and revision 2 byte for byte as run r41 made and signed them, made
revision 3 with r43's final DEF and GDS, found no base layer changed, signed it off again with r43's record
compared (SIGNOFF PASS, 31 checks) and passed every own check and bad case of revision 3. The kit's extra DRC
rules and its antenna decks found nothing on revision 3's GDS.

The documents also correct the SPI commit edge of a read (the 17th rising edge), how long a write's data holds,
which registers the reset clears, and the cell limit of the base's columns in the README, and they now give
the loop gains for each FE_SHIFT setting, the chip-rate offset that they follow, the first result's delay and
the behaviour of halted lanes, SNAP_INDEX and a capture that waits for samples.

Mask list
---------

Revision 3's GDS differs from revision 2's, and from the base's, on these layers alone (``make rev3-mask-list``,
fill included). Metal1, every base layer and both top metals show no difference, so a mask order for revision 3
takes the base's masks of those layers and new masks of the eight below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25

   * - mask
     - GDS layers
     - difference from revision 2 (um2)
   * - Via1
     - 19/0
     - 0.5
   * - Metal2
     - 10/0, fill 10/22
     - 17.0, fill 24.7
   * - Via2
     - 29/0
     - 1.3
   * - Metal3
     - 30/0, fill 30/22
     - 16.9, fill 27.3
   * - Via3
     - 49/0
     - 1.2
   * - Metal4
     - 50/0, fill 50/22
     - 34.8, fill 327.3
   * - Via4
     - 66/0
     - 1.1
   * - Metal5
     - 67/0, fill 67/22
     - 348.5, fill 1,701.8

GDS checksums
-------------

.. list-table:: GDS of run r44 (SHA-256)
   :header-rows: 1
   :widths: 22 14 64

   * - layout
     - final DEF
     - GDS
   * - release 1.3
     - ``82bd807a…``
     - ``19580ed51a3e790dc5e1f13550b5231b605416e5f483f0785184bd7b8a30df86``
   * - revision 1
     - ``38eb625f…``
     - ``f1cbf0994e7ed0ae9ae4dd2e8cf6d55526e8716368fb903b8812eb7c8badb5e6``
   * - tape-out base
     - ``9a7dbd98…``
     - ``d6fe2abf3ac26a067091c63bdfbf4a522dd1969d1b332b5553c4f9207ec6e1dd``
   * - revision 2
     - ``e8a9ad17…``
     - ``44da36ad526e53d7abb29c565227ee5685e5e3b6e09ef61a2eb59daf9e5b5c31``
   * - revision 3, shipped
     - ``8c30a274…``
     - ``22342563bfc1c4f395a985880ea96967101f66562ca43e17e43ac1b31605fbc9``

The four earlier GDS files equal those of run r41 byte for byte, and revision 3's equals that of run r43. The mask
order of revision 3 names ``22342563…``; its base layers are those of the base's GDS ``d6fe2abf…``.

Changes
-------

* Interface description: ID ``0x0C4D0103``, and the concurrent request of a SCORE read and a write of its slot
  with the outcome of revisions 0 to 2.
* Specification, Revision 3: the cause, the next states, the two gate inputs found by function in revision 2's
  netlist, the spares used with their connections, and the slack and slew through every changed net. Its
  finding is row 51 of ``doc/design_review.rst``.
* The RTL change as a third patch (``eco/rev3/rtl.patch``), the bench patch with result_races in the
  search_slots run, which fails on revision 2's RTL, and thirteen mutated copies of the RTL that the bench must
  catch (``make rev3-mutants``).
* Revision 3's stages (``rev3/rev3.mk``): the change found by function (``scripts/rev3_change.py``, with a bad
  case), and revision 2's stages, made functions of their start, from the connections to the GDS.
* Sign-off configuration ``signoff/taranto_ocm_rev3.toml``, which freezes revision 2's layers and its top
  metals.
* Own checks on revision 3 (``make rev3-checks`` and the other ``rev3-`` targets) by revision 2's rules on
  revision 3's folders; the base's case of revision 2's flop clock became a target of its own.
* The loop study on the reference model (``scripts/loop_study.py``, ``runs/loop_study.rst``).
* The limits of a 128 MHz grade, copied as locked; no configuration uses them.

Release 1.6
===========

Release 1.6 ships revision 2, the first metal-only change of the tape-out base. CONTROL bit 5, loss_alarm, lets
IRQ_STATUS.lock_lost drive ``alarm``, and ID reads ``0x0C4D0102``; every other register, pin and timing is
revision 1's. Nine spare cells of island 17 make the change, joined by Metal2 to Metal5 and Via1 to Via4 on the
base's final database, and no cell is added, removed, moved or resized. ``make signoff`` from a clean checkout
of commit ``8fca024`` (run r41, 174 minutes on 8 threads) rebuilt release 1.3 (final DEF ``82bd807a…``), revision 1
(``38eb625f…``) and the base (``9a7dbd98…``) exactly and signed them off again, then made revision 2 from the
base's final database, and ended with SIGNOFF PASS on ``signoff/taranto_ocm_rev2.toml`` (31 checks, the record
of run r40 compared, all ten goals met: no cell added, removed, moved or resized, 26 nets rerouted, 44,266
placed cells, 39.00 mW, setup +0.474 ns at the slow corner, hold +0.102 ns at the fast corner). Every own check
and bad case passed on the four layouts. The kit's extra DRC rules and its antenna decks found nothing on
revision 2's GDS of run r40, which the release run's equals byte for byte.

Mask list
---------

The base's GDS and revision 2's differ on these layers alone (``make rev2-mask-list``, XOR layer by layer,
fill included). Every well, implant, Activ, thick gate oxide, GatPoly, Cont, MIM and top metal layer shows no
difference, and Metal1 none either, so a mask order for revision 2 takes the base's masks of those layers and
new masks of the eight below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25

   * - mask
     - GDS layers
     - difference (um2)
   * - Via1
     - 19/0
     - 1.3
   * - Metal2
     - 10/0, fill 10/22
     - 37.5, fill 84.6
   * - Via2
     - 29/0
     - 2.8
   * - Metal3
     - 30/0, fill 30/22
     - 38.4, fill 70.8
   * - Via3
     - 49/0
     - 2.2
   * - Metal4
     - 50/0, fill 50/22
     - 244.2, fill 1,838.2
   * - Via4
     - 66/0
     - 2.3
   * - Metal5
     - 67/0, fill 67/22
     - 109.6, fill 1,650.8

GDS checksums
-------------

Each step of the GDS now writes zero time stamps, so one DEF gives one GDS, byte for byte: the base's GDS of
runs r37 and r38 had differed only in the time stamps of their BGNLIB and BGNSTR records. A mask order names
the checksum of its GDS.

.. list-table:: GDS of run r41 (SHA-256)
   :header-rows: 1
   :widths: 22 14 64

   * - layout
     - final DEF
     - GDS
   * - release 1.3
     - ``82bd807a…``
     - ``19580ed51a3e790dc5e1f13550b5231b605416e5f483f0785184bd7b8a30df86``
   * - revision 1
     - ``38eb625f…``
     - ``f1cbf0994e7ed0ae9ae4dd2e8cf6d55526e8716368fb903b8812eb7c8badb5e6``
   * - tape-out base
     - ``9a7dbd98…``
     - ``d6fe2abf3ac26a067091c63bdfbf4a522dd1969d1b332b5553c4f9207ec6e1dd``
   * - revision 2, shipped
     - ``e8a9ad17…``
     - ``44da36ad526e53d7abb29c565227ee5685e5e3b6e09ef61a2eb59daf9e5b5c31``

The base's GDS equals, byte for byte, a build of the base's final DEF made apart from the release run, and
revision 2's equals that of run r40. The mask order of revision 2 names ``44da36ad…``; its base layers are those
of the base's GDS ``d6fe2abf…``.

Changes
-------

* Interface description: CONTROL.loss_alarm, the new term of ``alarm``, ID ``0x0C4D0102``, the concurrent
  requests that the field meets, and that a W1C of IRQ_STATUS.lock_lost leaves LOCK_LOST as it is.
* Specification, Revision 2: the next states, the nets found by function in the base's netlist, the spares used
  with their connections, the new flop's clock, reset and scan, and the slack and slew through every changed
  net. Its review is rows 40 to 50 of ``doc/design_review.rst``.
* The RTL change as a second patch (``eco/rev2/rtl.patch``) applied after revision 1's to a copy of its own,
  the model and the bench patch for revision 2, and twelve mutated copies of its RTL that the bench must catch
  (``make rev2-mutants``).
* Revision 2's stages (``rev2/rev2.mk``): the change found by function (``scripts/rev2_change.py``), the pins
  joined on the base's final database with the base's wires kept on nets that only gain a pin, the changed
  nets routed with every other net held, the frozen final stage and the shared GDS recipe.
* Sign-off configuration ``signoff/taranto_ocm_rev2.toml``, which freezes the base's layers and its top metals.
* Own checks on revision 2 (``make rev2-checks``), the report of spares used and left, the mask list and its bad
  case, and the slack through every changed net (``make rev2-paths``); the scan checks accept a spare flop on
  a chain only where the change lists it as used.
* The GDS recipe writes zero time stamps, and the final stage reports a clock gate that clocks nothing.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - long legs of revision 2
     - ``irq_status[3]`` and ``net881`` reach 0.40 and 0.46 ns of slew at the slow corner, within the Liberty
       limits, since their drivers lie far from the island and Metal2 and Metal3 are held full around it.
   * - settings clock
     - The new flop's branch (96 um) moves the five other sinks of its leaf 28 ps later than in the base.
   * - repeated scripts
     - Revision 2's stage and picture scripts repeat parts of the base's, which stay as they are.
   * - spare reach, mutant 12, bench time
     - As in release 1.5.

Release 1.5
===========

Release 1.5 ships the tape-out base: revision 1 with decoupling cells in its free sites and spare cells for
later metal-only changes, added to revision 1's final database by scripted make stages. Function, ID
(``0x0C4D0101``), pins, pad ring, outline, floorplan, grid and the place and size of every cell of revision 1
are unchanged, and release 1.3 and revision 1 still build exactly from the same sources.
``make signoff`` from a clean checkout of commit ``750f9b9`` (run r38, 112 minutes on 8 threads) rebuilt
release 1.3 (final DEF ``82bd807a…``) and revision 1 (``38eb625f…``) exactly and signed both off again, then
made the base from revision 1's final database and ended with SIGNOFF PASS on
``signoff/taranto_ocm_base.toml`` (31 checks, the record of run r37 compared, all ten goals met: no cell
moved, resized or removed, 561 cells added, 201 nets rerouted, 44,266 placed cells, 38.99 mW, setup +0.476 ns
at the slow corner), and every own check and bad case passed on the three layouts. Hold at the fast corner is
+0.102 ns and shift setup +1.078 ns, as in revision 1. The base's final DEF has the checksum ``9a7dbd98…``.
The kit's extra DRC rules and antenna deck found nothing on the base's GDS. The figures are in the README and
in ``runs/r36_tapeout_base.rst``.

Changes
-------

* Specification, Tape-out base: the switched capacitance at the workload, the decap cells' capacitance from
  the kit's cell netlists and MOS models (``scripts/decap_capacitance.py``), the Metal1 rule M1.b and the
  site rule, the spare islands and their mix, how a spare flop is clocked and scanned, the metal-only
  procedure and the clock leaf that revision 1 hung on an overloaded buffer. Its review is rows 32 to 39 of
  ``doc/design_review.rst``.
* Base stages (``base/base.mk``) on revision 1's final database: 65,897 decap cells (2,149 pF at the slow
  corner, 9.1 times the switched capacitance), 429 spare cells in 33 islands with 132 tie cells, the clock
  leaf ``eco_leaf_3`` moved to a net of its tree with room, the spares' nets routed in a session of their
  own with every other net held, filler in what remains, and the frozen final stage and GDS.
* Sign-off configuration ``signoff/taranto_ocm_base.toml`` with the locked limits, the patched copy of
  revision 1 as design, the base's goals and the frozen table on revision 1's final DEF.
* Own checks on the base's layout (``make base-checks``), the report of spares and decap with its bad cases
  (``make base-report``, ``make base-report-bad``) and the picture of the new cells (``make base-picture``);
  the chain check and the ATPG starting figures list the spare flops apart.
* Revision 1 bench: ``lock_loss`` also serves a loss between the W1C of IRQ_STATUS bit 3 and the LOCK_LOST
  read, in both orders (review row 27).

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - spare reach
     - Half of the units' logic cells stand more than 100 um from the nearest island of their unit, where a
       fix needs the island's buffer or a path with more slack (``doc/integration.rst``, Tape-out base).
   * - mutant 12 of the gating logic
     - Survives in every draw, since it changes no function; its row in ``signoff/pending`` now states that
       cause.
   * - bench time
     - The twelve runs of revision 1 take 32 to 48 seconds, where the bench check asks for 40; the check
       passes and notes it when they take longer.

Release 1.4
===========

Release 1.4 ships revision 1 of the chip, made as a functional ECO on the routed database of release 1.3.
Revision 1 adds a lock-loss interrupt (IRQ_STATUS bit 3, ``lock_lost``, with its enable), the register
LOCK_LOST at ``0x0014`` with the first lost channel and the loss count, and the revision number 1 in ID
(``0x0C4D0101``). Pins, pad ring, outline, floorplan, grid and the place of every cell of release 1.3 are
unchanged, and release 1.3 itself still builds and signs off from the same sources.
``make signoff`` from a clean checkout of commit ``5495e91`` (run r35, 88 minutes on 8 threads) rebuilt
release 1.3's final database exactly (checksum ``82bd807a…``) and ended with SIGNOFF PASS on it (30 checks),
then made the ECO from it and ended with SIGNOFF PASS on ``signoff/taranto_ocm_eco.toml`` (31 checks, the
record compared, all eight goals met: no cell moved, 250 added, 6 removed, 762 nets rerouted, 43,705 placed
cells, 38.91 mW), and every own check and bad case passed on both layouts. Setup at the slow corner is
+0.478 ns and hold at the fast corner +0.102 ns. The ECO's final DEF has the checksum ``38eb625f…``.
The figures are in the README and in ``runs/r33_revision1_eco.rst``.

Changes
-------

* RTL patch ``eco/rtl.patch``. The loop unit flags a loss beside ``return_lock`` (old ``lock_count`` 3 and
  no detect) and carries it with the decision; the ID decoder names its channel from the slot; the register
  file adds the new bit, enable, register and ID. 21 new flip-flops.
* Bench patch ``eco/bench.patch``. Three runs (lock_loss, lock_races, search_gating), the nine frozen runs on
  the revision 1 registers, and their data from the model's revision switch; ``eco/own_benches.patch``
  brings the four-state bench to the new ID.
* ECO flow (``eco/eco.mk``). Synthesis of the patched copy with the frozen script, the layout tool's netlist
  update on release 1.3's final database with every cell locked, new tree leaves, chain insertion in equal
  shares, routing of the changed nets with every other net held as fixed shapes, one timing round on
  sign-off's extraction, and the frozen final stage and GDS.
* Sign-off configuration ``signoff/taranto_ocm_eco.toml`` with the locked limits, release 1.3's goals, the
  goals of the change and the frozen table.
* Own checks on the ECO layout (``make eco-checks``), with a clock report of the new flip-flops and the slew
  at every tree pin; the floorplan check now reads a routed DEF.
* Review of the ECO plan: rows 25 to 31 of ``doc/design_review.rst``.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - mutant 12 of the gating logic
     - Survives in release 1.3's draw and in revision 1's: it changes nothing in function, only scan shift,
       which the RTL does not hold (``doc/verification.rst``). Release 1.3's row in ``signoff/pending``
       stays. Mutant 101 is caught by the revision 1 bench.
   * - bench time
     - The twelve runs take 35 seconds alone and up to 51 seconds with the machine loaded, where the bench
       check asks for 40; the check passes and notes it.

Release 1.3
===========

Release 1.3 lowers the chip's power and cell count at release 1.2's clock, outline, pad ring, pinout,
memories, correlator count and behaviour at the pins.
The whole sign-off run r31 on the layout of commit ``9a3fd5f`` ended with SIGNOFF PASS (29 checks passed,
frozen, rebuilt, levels, faults and record not applicable, the record written) with both goals of the release
met: 38.74 mW at the workload (at most 44.0; release 1.2 50.41) and 43,461 placed cells (at most 44,000;
47,196). Setup at the slow corner is +0.553 ns (at least +0.25), hold at the fast corner +0.102 ns, scan
shift setup +1.096 ns, and every other figure of release 1.2 is met.
``make signoff`` from a clean checkout of commit ``e4f6d0c`` (run r32, 34 minutes on 8 threads) then ended
with SIGNOFF PASS: 30 checks passed, frozen, rebuilt, levels and faults not applicable, and the record
compared. Its final DEF equals r31's (checksum ``82bd807a…``), and every own check and bad case passed
(``runs/excerpts/r32_release_verdicts.txt``, ``r32_release_own_checks.txt``).

Changes
-------

* Clock gating. 43 clock gates, each behind the ``clock_gate`` wrapper, now clock the register banks that
  hold their value for most cycles: the register file's settings, requests and read data, the snapshot
  ports' read and station words, the acquisition engine's write data, host window and capture registers,
  the peak detector's pipeline and results, the code window's preparation, the dump chain, each
  correlator's sums before the wrap, and the lanes', ID decoder's and front ends' quiet registers. Their
  SCE is ``scan_en`` alone, so they keep their enables in test mode and in scan capture. The plan and its
  review are in the specification (Clock gating) and in ``doc/design_review.rst`` (rows 17 to 24).
* Tie cells. The floorplan gives each group of up to eight neighbouring tied pins its own tie cell, where
  repair had given every SRAM pin one and driven the reset pins of the flip-flops without reset through a
  buffer tree; along an SRAM edge a tie takes every other pin.
* Placement is no longer timing-driven, which dropped 30,700 um2 of early repair buffers and left more
  slack after the later repair.
* Clock tree. Leaf clusters are filled within 200 um, which took the tree of the gated design from 1,966
  to 1,829 cells. The final report gives each clock gate's insertion and its registers'.
* Scan hand-off. The STIL flush test carries a ScanStructures block with each chain's scan-in, scan-out,
  length, enable and clock, and its reader checks each length against the vectors.
* The bus plan no longer takes a cell that repair named after a register for that register.

The record of runs r25 to r31, with power by group and by unit and cells by stage before and after, is
``runs/r25_power_and_cells.rst``.

Every own check passed on r31's layout, with each bad case failing as required, and the kit's extra DRC rules
and antenna decks found nothing on its GDS (``runs/excerpts/r31_drc_extra_rules.txt``,
``r31_antenna_deck.txt``).
The mutant check caught 28 of 30 over all modules and 17 of 20 in control logic.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - mutants 12 and 101 of the gating logic
     - Survive; each needs a bench run that the locked bench does not have (``doc/verification.rst``), and
       both stand in ``signoff/pending`` as the project's own items.
   * - scan test patterns
     - No ATPG patterns, because no ATPG tool is installed.
   * - I/O supply pad and clamp spacing
     - No rule in the kit's documents; left to the package team, as in release 1.2.
   * - bond pad plate capacitance
     - Counted by neither extraction, as in release 1.2.

Release 1.2
===========

Release 1.2 keeps the layout, the RTL, the pad ring and the limits of release 1.1 and makes what is handed
over with it agree with sign-off.
``make signoff`` from a clean checkout of commit ``1e7e9d3`` (run r24, 37 minutes on 8 threads)
ended with SIGNOFF PASS: 30 checks passed, frozen, rebuilt, levels and faults not applicable, nothing
pending, and the record compared.
Its layout equals r22's: the final DEF has the same checksum (``6c03ee4d…``), so every figure of release 1.1
holds and the targets table names r22.

Changes
-------

* Parasitics. The flow's extraction priced the pin shapes of each port net (port, pad cell pin and bond pad,
  which meet by overlap) as 1.62 pF of wire, kept the platform's thousandfold lower cut resistances and
  gave every corner the nominal extraction. It now writes only nets with routed wire, as sign-off's
  extraction does, takes the technology LEF's cut resistances, and extracts each corner with the
  capacitance of the RC that sign-off times it with (1.12 and 0.88 times nominal at the slow and fast
  corners). The flow's final report went from -1.315 to +0.689 ns of func setup at the slow corner
  (sign-off +0.748) and its mean clock arrival from 3.95 to 2.20 ns; the bus plan is timed at maximum RC
  (run record ``runs/r23_extraction.rst``).
* Views timing. ``make views`` times the views on their own Liberty, netlist, SPEF and SDC at the three
  corners in both modes and fails where a worst slack differs from sign-off's for the same DEF by more than
  2% of the mode's period; the twelve slacks agree within 0.059 ns.
* Scan hand-off. The views hold a chain description traced from the routed netlist and checked against the
  chain record, a 0011 flush test of the four chains in STIL at 25 MHz, which ``make check-scan-stil``
  applies at the pins of the routed netlist (8,149 strobed bits agree), and the figures an ATPG run starts
  from.
* I/O supply. ``make io-supply`` gives the rail resistance from the I/O supply pads to the farthest west
  and east pads, the convert clocks' currents and drops and the outputs that switch together on each edge
  (``doc/integration.rst``).
* Verification. The bench run spi_test_mode reads ID over SPI with ``clk`` as the shift clock in test mode
  and catches the mutant with ``u_spi_mux``'s test clock inverted, which had survived.

Every own check that ``make signoff`` runs after the sign-off passed, with each bad case failing as
required: the four-state, size, IR, scan shift, scan capture and STIL flush checks, the replay latency on
the RTL and the routed netlist, the bus plan, the chains, the pad table, the I/O supply analysis, the views
with one die outline in 5 sources, the views' timing (12 slacks within 2% of sign-off's) and the layout
picture. The excerpts ``runs/excerpts/r24_release_verdicts.txt`` and ``r24_release_own_checks.txt`` hold
their lines; the FAIL lines in the second are the bad cases.
The mutant check caught 29 of 30 mutants over all modules and 17 of 20 in control logic (r22: 28 of 30 and
17 of 20), the spi_test_mode run catching the test clock mutant. Every other figure of sign-off equals
r22's.

Listed misses
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - scan test patterns
     - No ATPG patterns, because no ATPG tool is installed. The flush test, shift and one capture cycle are simulated on the routed netlist.
   * - I/O supply pad and clamp spacing
     - The kit's documents give no rule; the rails, drops and simultaneous switching are analysed for the package team.
   * - bond pad capacitance
     - Counted by neither the flow's extraction nor sign-off's; the kit has no model.
   * - the kit's extra DRC rules and antenna deck
     - Not part of the sign-off run; run once on release 1.1's GDS, which release 1.2 keeps.

Release 1.1 from its commit
---------------------------

Release 1.1 is rebuilt by ``make signoff`` in a clean checkout of ``d09621d``; the limits have not changed
since, so its lock check passes as in r22.

Release 1.1
===========

Release 1.1 makes the chip bondable and its outline true.
A 70 um bond pad of the kit stands in front of each of the 72 pad cells, supply pads included, abutting
the pad cell's pad pin, and the ports lie on the bond pads on Metal5.
The die is the sawn chip, 2,359 um square (5,564,881 um2, goal at most 5,745,609 um2), with the kit's seal
ring inside its edge, the boundary on the die edge and the ring's metal 32 to 37 um in.
The layout database, the LEF abstract, the GDS, sign-off's die area and the pad table give the same
outline, and ``make views`` fails where they differ.
The RTL, the constraints, the core (1,632.96 um square) and the pinout are those of release 1.0, and the
pad order, pitch rule, supply pads and pin numbers are unchanged.

The layout was redone on the new outline by the same scripts, with three changes found on the way.
The correlator regions now hold each correlator's adders, which r14 had left 300 um from their registers,
repair keeps every net within 1.0 ns of transition, and fill reaches between the seal ring and the bond
pads, which the die's global Activ and GatPoly densities need.
Run record ``runs/r16_bond_pads.rst`` gives the runs, the causes and the comparison with release 1.0.

``make signoff`` from a clean checkout of commit ``d09621d`` (run r22) ended with SIGNOFF PASS:
30 checks passed, frozen, rebuilt, levels and faults not applicable, and nothing pending.
The project's own checks that ``make signoff`` runs after it all passed, each bad case failing as required,
and ``make views`` wrote all 12 views with one die outline.

.. list-table:: Figures of run r22 against release 1.0 (r14)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (r22)
     - 1.0 (r14)
   * - setup slack, mode func, slow / typical / fast
     - +0.748 / +1.602 / +1.677 ns
     - +0.140 / +1.620 / +1.696 ns
   * - hold slack, both modes, fast / slow
     - +0.112 / +0.314 ns
     - +0.097 / +0.309 ns
   * - setup slack, mode shift, slow
     - +1.379 ns
     - +1.539 ns
   * - worst transition, slow corner
     - 0.85 ns
     - not counted; the worst path held nets at 1.06 and 1.21 ns
   * - static IR drop, VDD / VSS
     - 0.28% / 0.26%
     - 0.28% / 0.34%
   * - power at the workload, typical corner
     - 50.4 mW
     - 51.9 mW
   * - cells at synthesis, placed
     - 36,495, 47,196
     - 36,495, 45,367
   * - signal wire
     - 3.30 m
     - 3.89 m
   * - die
     - 2,359 um square, 72 bond pads, seal ring inside
     - 2,117 um square, no bond pads, seal ring outside
   * - replay latency, port A / port B
     - 4 / 4 cycles on the RTL and the routed netlist
     - 4 / 4 cycles
   * - DRC, LVS, router
     - 0 markers with density, clean, 0 violations
     - 0 markers with density, clean, 0 violations

Checks once on the release GDS
------------------------------

Two checks that the sign-off run leaves out ran once on the GDS of run r21, which r22 rebuilt from the same
scripts: r22's DEF and netlist equal r21's, and a layout comparison of the two GDS files found them
identical.

* The kit's extra DRC rules, with ``make drc-extra-rules`` (a copy of the configuration with ``[decks]
  extra_rules`` set, ``--only drc``): the drc check passed in 50 minutes, with every rule of the deck, its
  density rules and its extra rules clean. The 878 markers of the recommended rule Pad.fR (exit metal of a
  pad of at least 7 um) lie where each bond pad meets its pad cell, 3 to 7 um inside the cell on Metal2 to
  TopMetal2; sign-off notes them and does not count them.
* Every antenna rule of the kit's deck, with ``make antenna-deck``: the kit's deck and the stricter copy that
  counts a diode only where one joins the net each found 0 markers in their 31 rules.

The record ``runs/r16_bond_pads.rst`` gives the places of the markers.

Listed misses
-------------

The items below are not signed off and are listed in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - scan test patterns
     - No ATPG patterns. Shift and one capture cycle of four pseudo-random patterns are simulated on the routed netlist.
   * - I/O supply of the west and east edges
     - Reached through the pad ring's rails alone; simultaneous switching and ESD are not analysed.
   * - the kit's extra DRC rules and antenna deck
     - Not part of the sign-off run; run once on the release GDS (above).
   * - SPEF views
     - From the platform's extraction, which counts each port's pad and bond pad pin shapes as about 1.6 pF of wire; sign-off's own extraction does not.

Release 1.0 from its commit
---------------------------

Release 1.0 is rebuilt by ``make signoff`` in a clean checkout of ``b52b11c``.
That checkout carries the limits that 1.0 was signed with, a die goal of 4,481,689 um2 for its 2,117 um
die.
The sign-off command's lock check compares that copy with the limits now locked, which hold the 1.1 die
goal, and fails on the difference: a run of ``signoff run signoff/taranto_ocm.toml --only lock`` in that
checkout reported ``1 of 1 locked files are missing or changed``.
Every other check judges 1.0 against its own limits, as in run r15, so a rebuild of 1.0 ends with that one
failure, or with SIGNOFF PARTIAL when the lock check is left out by ``--only``.

Release 1.0
===========

Release 1.0 of Taranto-OCM is the flat IHP SG13G2 chip of commit ``b52b11c``.
``make signoff`` from a clean checkout of that commit (run r15) ended with SIGNOFF PASS: 30 checks passed,
the record among them, frozen, rebuilt, levels and faults not applicable, and nothing pending.
Its figures equal those of run r14 (commit ``466f80f``), which wrote the record, since the commits between
change the generate rule of the pad straps' vias, the front-end fill, the input of a check and documents.

.. list-table:: Figures of runs r14 and r15
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - setup slack, mode func, slow / typical / fast
     - +0.140 / +1.620 / +1.696 ns
   * - hold slack, both modes, fast / slow
     - +0.097 / +0.309 ns
   * - setup slack, mode shift, slow
     - +1.539 ns
   * - static IR drop, VDD / VSS
     - 0.28% / 0.34%
   * - power at the workload, typical corner
     - 51.9 mW
   * - cells at synthesis, placed
     - 36,495, 45,367
   * - replay latency, port A / port B
     - 4 / 4 cycles on the RTL and the routed netlist
   * - DRC, LVS, router
     - 0 markers with density, clean, 0 violations

Hand-off files
--------------

``make views`` builds the hand-off views from the final layout into ``build/views``: the filled GDS with
the seal ring, a LEF abstract of the die, Liberty models of mode func at the slow, typical and fast corners,
the routed netlist with and without physical cells, SPEF at each corner and the SDC of each mode as sign-off
reads it.
``make pads`` writes the pad table and the bonding diagram of ``doc/pads.rst`` from the layout, and the
sign-off reports are excerpted in ``runs/excerpts/``.
None of the built files is committed.

Listed misses
-------------

Every check of the sign-off run passed, and every own check of the project passes on the release layout.
The items below are not signed off and are listed in ``doc/integration.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - bond pads
     - None in the layout. The kit's bond pad stands outside the pad cells, and the die outline fixed at RTL freeze, with the pads at the die edge and the seal ring 10 um beyond them, leaves no room for it.
   * - scan test patterns
     - No ATPG patterns. Shift and one capture cycle of four pseudo-random patterns are simulated on the routed netlist.
   * - I/O supply of the west and east edges
     - Reached through the pad ring's rails alone; simultaneous switching and ESD are not analysed.
   * - the kit's extra DRC rules
     - Not part of the sign-off run, which leaves them out at this size. A separate run with them on the release GDS is clean (below).

Release run
-----------

The release run built every stage from a clean checkout of ``b52b11c`` with ``make signoff`` in 37
minutes on 8 threads.
The sign-off run ended with SIGNOFF PASS, and the project's own checks that ``make signoff`` runs after it
all passed, each bad case failing as required: four-state, TopMetal2 spacing, size, drop and current
density, scan shift and capture, replay latency on the RTL and the routed netlist (4 and 4 cycles), the bus
plan, the chain record and the pad table; ``make views`` wrote all 12 views.
The verdicts are in ``runs/excerpts/r15_release_verdicts.txt`` and the own checks' lines in
``runs/excerpts/r15_release_own_checks.txt``.
CI (``make ci``) passed in a clean clone with an empty home folder.

The kit's extra rules ran on the release GDS (the same layout, filled by ``b52b11c``) with ``[decks]
extra_rules`` set in a copy of the configuration and ``--only drc``: the drc check passed in 41 minutes, with
every rule of the deck and its extra rules clean (``runs/excerpts/r15_drc_extra_rules.txt``).
The run before it, on the GDS of r14, had found 27,314 markers of GFil.j, which the change of the
front-end fill in ``b52b11c`` removed.
