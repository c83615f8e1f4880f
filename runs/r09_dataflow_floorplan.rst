Placement along the data flow
=============================

Runs r09 to r12 moved the placement from the free arrangement of run r07 to regions drawn from the
floorplan, fed the grid at each core supply pad, and added the ECO stage.
In r07 the correlators stood in an L (0 to 7 in a column near x 420, 8 to 11 running east), the last replay
leg was 1.5 mm of wire for a span of 0.87 mm, snapshot A's address register stood up to 545 um from its
pins and the results SRAM's read flops up to 500 um from theirs.

Regions
-------

The trials ran from the same synthesized netlist to global route in a scratch folder, with 8 threads.
Each row changes one thing against the row above it, unless it says otherwise.

.. list-table:: Trials at global route (r09)
   :header-rows: 1
   :widths: 46 14 14 26

   * - change
     - overflow (edges)
     - setup after repair (ns)
     - tightest area, cause read from the congestion report
   * - regions as groups through legalization
     - 5
     - +0.13
     - corner of snapshot B; repair buffers crowd the 12 um channels between slots, since the legalizer keeps non-members out of the regions
   * - groups dropped before legalization
     - 1
     - +0.42
     - mouth of the column between the context stores
   * - lane context registers in the channels between context halves
     - 23
     - +1.10
     - row top between slots 3 and 4
   * - stations of each port in their own box at the column's ends
     - 25
     - +0.03
     - column top beside snapshot B's corner
   * - column at 45% instead of 55%
     - 9
     - +0.06
     - row top; snapshot B's 64 capture outputs and the host window's read mux meet west of B's corner
   * - Metal3 adjustment 0.05 instead of 0.15
     - 5
     - not read
     - row top between slots 4 and 5
   * - host window and search control into the column
     - 11
     - +0.03
     - corner of snapshot B
   * - signal routes from Metal2 (Metal1 overflow gone)
     - 7
     - +1.06
     - corner of snapshot B, Metal3 and Metal5
   * - stations at the column's middle height, code window above and below, column back to the code window alone, row edges with twice the gap
     - 1, with free tracks
     - +0.69 (+0.25 at global route)
     - corner of snapshot B, one Metal3 track
   * - loop unit in the column between the context stores (reverted)
     - 79
     - +0.30 (-2.43 at global route)
     - the column itself
   * - Metal3 adjustment 0.0 (reverted)
     - 2
     - +0.69 (-0.59 at global route)
     - corner of snapshot B
   * - soft blockages in the pockets between the strips' ends and the column (reverted)
     - 10
     - +0.06 (-2.25 at global route)
     - results SRAM pins

The arrangement of the ninth row was kept.
Its last overflow is one edge over the adjusted capacity with free tracks, and the detailed router ended it
with 0 violations in 21 s, so the routing gate now lets up to ten such edges pass.

Layout and ECO
--------------

Run r10 took the new floorplan, the pad straps and the SRAM clock advance through detailed route and final,
and ran the layout part of sign-off.
The flow read +0.12 ns at the slow corner on its nominal extraction, and sign-off, with wires 12% heavier:

::

   fail recovery/func/slow_1p08V_125C: -0.15467 ns (at least 0), rst_n to u_core.u_host_interface.u_register_file.control[1]$_DFFE_PP1P_/RESET_B
   fail setup/func/slow_1p08V_125C: -0.21649 ns (at least 0), u_core.u_lane_b.window_phase[3]$_DFF_PP0_/Q to u_core.u_host_interface.u_register_file.read_data[5]$_DFFE_PP0P_/D
   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_snapshot_b.u_macro/A_DIN[25] 0.8694 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst rebuffer3485/X 367.2 fF (at most 300)

The ECO stage reads sign-off's own extraction of the routed layout and repairs on it.
Its first form (r11) met every slack and left one load miss of 329 fF; a second round took the misses of
the first round's new wires.
The whole run r12 with both rounds found two nets that the second round's setup repair had rebuilt near the
results SRAM without buffers (429 fF, a slew of 2.77 ns), so the ECO now repairs slew and load again after
setup.
r12 was stopped after 104 s, because the synthesized netlist that it reads was replaced during the run by a
synthesis of an RTL edit in progress; its electrical, slack, grid and structure results were read on the
routed layout, which the replacement did not touch.
Later runs build in a checkout of their own commit.

.. list-table:: Sign-off at the slow corner of mode func (ns, fF)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - r10, before the ECO
     - r11, one round
     - r12, two rounds
   * - setup slack
     - -0.216
     - passed
     - passed
   * - recovery slack
     - -0.155
     - passed
     - passed
   * - worst load over its limit
     - 367 (12 pins)
     - 329 (1 pin)
     - 430 (2 pins)
   * - worst slew over its limit
     - 0.87 ns (5 pins)
     - none
     - 2.77 ns (4 pins)
