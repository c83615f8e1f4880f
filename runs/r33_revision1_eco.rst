Revision 1 ECO
==============

Runs r33 to r35 made revision 1 (lock-loss interrupt, LOCK_LOST, ID revision 1) as a functional ECO on the
final database of release 1.3 (run r31's layout, final DEF ``82bd807a…``), with every cell of release 1.3
left in its place. The patched copy was synthesized with the frozen script, and the layout tool's netlist
update compared the revision 1 netlist, given the scan structure and bond pads of release 1.3, with the
routed database. Its report of the first stage:

::

   [INFO ECO-0020] Of 43134 inputs of registers, blocks and output ports 123 get another signal. 59 gates of
   the new netlist come, 16 signals are mended by a few gates, 4 inputs of gates move. The solver proved 2099
   nets equal and gave up on 0.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 21 come, 0 go, 0 change their kind, 0 their
   name, 0 hold the inverse. Ports: 0 come, 0 go.
   [INFO ECO-0023] Of 43808 cells 6 go and 144 come; 27 pins of cells that stay change nets; 267 nets have
   other pins.

Given the synthesized netlist alone, without the scan flops, chains and bond pads of the routed database, the
same update swapped all 8,148 scan flops back to plain ones and removed 2,225 cells, the scan enable tree and
the chains' hold buffers among them; ``scripts/eco_scan_netlist.py`` therefore writes the revision 1
netlist with release 1.3's chains first.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 14 78

   * - run
     - commit
     - what it decided
   * - r33
     - ``b6b4b9c``
     - Functional stage and one timing round on sign-off's extraction, each routed by the router of the
       main session, and sign-off without the function checks: 23 checks passed, 239 cells added, 6 removed,
       none moved, but 1,084 nets rerouted against the goal of 1,000, because the router moved the wires of
       687 untouched neighbours to make room (below). The frozen table had no exceptions yet and the record
       no row.
   * - r34
     - ``5beef12``
     - The changed nets routed in a session of their own with every other net held as fixed shapes, except
       those whose Metal1 or Metal2 wires cross a cell of the ECO; small new tree leaves on nets that feed
       leaves of registers; whole sign-off with ``--record``: 28 checks passed, 807 nets rerouted, 260 cells
       added, all eight goals met, and two checks failed. Gate simulation of the final netlist failed the
       search with ``scan_en`` at 1 of ``+test=search_gating``, since every scan flop of the netlist then
       takes its scan input; the grid check found the fillers' supply pins on no net, since the session
       that reads the spliced DEF had no connection rules.
   * - r35
     - ``5495e91``
     - Release run, ``make signoff`` from a clean checkout on 8 threads: release 1.3 rebuilt (final DEF
       ``82bd807a…``) and signed off again, then the ECO from its final database, with the repair of the
       functional stage held to the nets that the change touched, the fillers joined to the grid in the
       last routing session and the search at ``scan_en`` 1 taken out of the bench; its whole sign-off and
       every own check on both layouts (README). The ECO's final DEF is ``38eb625f…``, the same as that of
       the local build that preceded the run.

Rerouted nets
-------------

In r33 the router of the main session started from 546 violations where the new wires met old ones and
cleared them in 12 iterations, moving parts of 687 nets whose pins had not changed (most of them by under
half of their segments). Marking the untouched nets dont_touch changed nothing (the same 595 nets moved in
the functional stage). In r34 the nets without wires go to a routing session that reads the placed DEF,
turns every other net's wires into fixed special shapes, routes, and writes only the routed nets and the
movable neighbours back into the placed DEF (``scripts/eco_splice_routes.py``). With every neighbour held,
148 pins of the new cells had no access point (DRT-0073), since old Metal1 and Metal2 wires ran over the
sites where fillers had stood; nets whose Metal1 or Metal2 wires cross a new cell within 0.5 um stay
movable (535 in the functional stage), and the router moved 275 of them.

In r34 the slew repair of the functional stage, on global routes over the whole layout, also buffered
nets of release 1.3 that no change had reached, among them the reset tree's net between ``load_slew59``
and ``load_slew6719`` on release 1.3's worst path, which cost that path 0.13 ns. From r35 on the stage
repairs only the nets whose pins the change touched (28 buffers in 22 nets where r34 put 45 in 39).

.. list-table:: Nets against release 1.3's final DEF
   :header-rows: 1
   :widths: 40 15 15 15

   * - nets
     - r33
     - r34
     - r35
   * - new
     - 237
     - 258
     - 248
   * - removed
     - 4
     - 4
     - 4
   * - pins changed
     - 176
     - 206
     - 192
   * - wires changed alone
     - 687
     - 339
     - 318
   * - rerouted, as sign-off counts them
     - 1,084
     - 807
     - 762

Cells
-----

.. list-table:: Cells against release 1.3
   :header-rows: 1
   :widths: 50 15 15

   * - kind
     - r34
     - r35
   * - gates of the netlist update
     - 123
     - 123
   * - new flip-flops (scan)
     - 21
     - 21
   * - new tree leaves (``sg13g2_buf_2``; five on clocks, one on the reset)
     - 6
     - 6
   * - repair buffers for the new loads (``load_slew``, ``fanout``)
     - 52
     - 36
   * - hold buffers and delay cells, most of them on the new scan links
     - 58
     - 64
   * - added in all
     - 260
     - 250
   * - removed (3 ``nand2_1``, 2 ``a22oi_1``, 1 ``buf_1``)
     - 6
     - 6
   * - resized or moved
     - 0
     - 0

.. image:: ../doc/images/eco_cells.png
   :width: 500

Most new cells stand in the northwest quarter beside the register file and the loop unit; the buffers
elsewhere hold the new scan links to the chains' neighbours and the loads that the new logic put on
existing nets.

Timing and power
----------------

.. list-table:: Sign-off figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3 (r31, r35)
     - revision 1 (r34)
     - revision 1 (r35)
   * - worst setup or recovery slack, slow corner
     - +0.553 ns
     - +0.424 ns
     - +0.478 ns
   * - hold, fast corner
     - +0.102 ns
     - +0.102 ns
     - +0.102 ns
   * - scan shift setup, slow corner
     - +1.096 ns
     - +1.082 ns
     - +1.078 ns
   * - power at the workload, typical corner
     - 38.74 mW
     - 38.91 mW
     - 38.91 mW
   * - placed cells
     - 43,461
     - 43,715
     - 43,705
   * - wire
     - 3.05 m
     - 3.08 m
     - 3.08 m

The timing round on sign-off's extraction of the functional stage found hold misses at the fast corner on
new scan links and on the reset pin of ``irq_enable[3]`` (-0.015 ns in shift in r34) and brought hold to
+0.102 ns with the cells of release 1.3 held at their sizes.
In r34 the worst slack at the slow corner fell from +0.553 to +0.424 ns. It was the recovery of front end B's
ADC word registers from ``rst_n``, the worst path of release 1.3, which then passed one more buffer: the
slew repair of the functional stage had put ``load_slew7935`` (``sg13g2_buf_4``) between ``load_slew59``
and ``load_slew6719`` of the reset tree, a net whose pins the change had not touched, at a cost of 0.13 ns.
With the repair held to the touched nets, that path has +0.492 ns in r35, and the worst slack, +0.478 ns,
is now a data path from the register
file's ``request_address[13]`` to the new ``lock_lost_count[3]``.

Sign-off in r35 (``signoff/taranto_ocm_eco.toml``): SIGNOFF PASS, 31 checks passed, rebuilt, levels and
faults not applicable, the record compared; the frozen check allowed the 6 removed cells and 26 clock-tree
changes that the configuration names. The bench note: the runs took 47 s in all against the check's aim of
40 s. The mutant draw of the patched RTL caught 28 of 30 and 17 of 20, 101 among them.

::

   SIGNOFF PASS taranto_ocm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS taranto_ocm_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks of r35 on the ECO layout (``make eco-checks``): every check and bad case passed, with the chains
at 2,042, 2,043, 2,042 and 2,042 flops shifting at 25 MHz, one capture cycle agreeing on 31,874 flop bits,
the STIL flush test on 8,180 strobed bits, replay latency 4 and 4 cycles on the RTL and the routed netlist,
every bus plan leg matching the plan, the pad table and bonding diagram equal to release 1.3's, the drop
estimate 0.57% on each rail, the grid's worst via at 36% of its limit on sign-off's currents, the views'
twelve slacks within 0.017 ns of sign-off's, and the clock report's worst tree pin at 145.0 ps at the
typical corner (limit 150 ps; release 1.3 133.2 ps), at ``clkbuf_leaf_277``, a sibling of a new leaf under a
``buf_1`` parent. The loop unit's three new flops arrive 0.069 ns after the mean of the other registers behind the
loop unit's gate (slow corner), and every other new flop lies within 0.046 ns of its leaf, its neighbouring
leaves and its gate.
