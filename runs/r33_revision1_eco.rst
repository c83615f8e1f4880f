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
     - see the README
     - Release run, ``make signoff`` from a clean checkout: release 1.3 rebuilt and signed off, then the
       ECO from its final database and its sign-off, with the search at ``scan_en`` 1 taken out of the
       bench and the fillers joined to the grid in the last routing session.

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

.. list-table:: Nets against release 1.3's final DEF
   :header-rows: 1
   :widths: 40 20 20

   * - nets
     - r33
     - r34
   * - new
     - 237
     - 258
   * - pins changed
     - 176
     - 206
   * - wires changed alone
     - 687
     - 339
   * - rerouted, as sign-off counts them
     - 1,084
     - 807

Cells
-----

.. list-table:: Cells of r34 against release 1.3
   :header-rows: 1
   :widths: 50 20

   * - kind
     - cells
   * - gates of the netlist update
     - 123
   * - new flip-flops (scan)
     - 21
   * - new tree leaves (``sg13g2_buf_2``; five on clocks, one on the reset)
     - 6
   * - repair buffers for the new loads (``load_slew``, ``fanout``)
     - 52
   * - hold buffers and delay cells, most of them on the new scan links
     - 58
   * - added in all
     - 260
   * - removed (3 ``nand2_1``, 2 ``a22oi_1``, 1 ``buf_1``)
     - 6
   * - resized or moved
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
   :widths: 40 20 20

   * - figure
     - release 1.3 (r31)
     - revision 1 (r34)
   * - func setup, slow corner
     - +0.553 ns
     - +0.424 ns
   * - hold, fast corner
     - +0.102 ns
     - +0.102 ns
   * - power at the workload, typical corner
     - 38.74 mW
     - 38.91 mW
   * - placed cells
     - 43,461
     - 43,715
   * - wire
     - 3.05 m
     - 3.08 m

The timing round on sign-off's extraction of the functional stage found hold misses of -0.015 ns (shift)
and +0.023 ns (func) at the fast corner, on new scan links and on the reset pin of ``irq_enable[3]``, and
brought hold to +0.102 ns with the cells of release 1.3 held at their sizes. The worst slack at the slow corner fell
from +0.553 to +0.424 ns. It is still the recovery of front end B's ADC word registers from ``rst_n``, the
worst path of release 1.3, which now passes one more buffer: the slew repair of the functional stage put
``load_slew7935`` (``sg13g2_buf_4``) between ``load_slew59`` and ``load_slew6719`` of the reset tree, whose
net took the reset pin of a new flip-flop, and that costs the path 0.13 ns. The worst data path, +0.545 ns, runs from the register file's ``request_address[13]`` to the new
``lock_lost_count[3]``.
