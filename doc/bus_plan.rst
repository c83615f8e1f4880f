========
Bus plan
========

The long crossings of Taranto-OCM are built as chains of register-to-register legs.
Every leg is one core cycle of 8.68 ns, or 8.42 ns after the 0.26 ns setup uncertainty.
The stations are registers written into the RTL, so the number of cycles on each crossing is fixed before layout.
Repeaters are buffers that the timing repair inserts after placement, and the plan does not fix their number.
Signals use Metal1 to Metal5, and only Metal5 may run over an SRAM.
No wire enters the kept-out northeast corner (300 x 300 um) on Metal1 to Metal5.

Measurement
===========

``make bus-plan`` measures every crossing on a routed layout and writes ``build/bus/bus_plan.txt``.
It reads the technology, cell and macro LEFs and the liberty files that the flow reads, then the routed DEF.
The layout defaults to the final DEF of the flow, or to its detail-route DEF where no final one exists, and ``BUS_LAYOUT`` chooses another.
Each leg is found by the instance names of its source and sink registers, and the script follows every bit through the buffers, inverters and logic cells between them.

.. list-table:: Measured quantities
   :header-rows: 1
   :widths: 20 80

   * - quantity
     - definition
   * - bits
     - source pins of the leg, which must equal the RTL width
   * - sinks
     - register data pins and macro pins that the bits of the leg reach
   * - length
     - routed wire along the tree from the driver pin to a sink pin, summed over every net on the way, for the sink of the leg that lies farthest by this measure
   * - span
     - Manhattan distance from the driver pin to the farthest sink pin
   * - repeaters
     - most buffers on the path of any bit, counting inverters only where they were inserted after synthesis
   * - delay cells
     - most hold delay cells on the path of any bit
   * - slack
     - worst setup slack at the slow corner on the paths of the leg, and at its sinks over every path (see Checks)
   * - layers
     - share of the routed length of all nets of the leg on each metal layer

The checks that make ``make bus-plan`` fail follow under Checks.

The figures below were measured on the final routed layout of run r22 (commit d09621d) and timed in run r23 on the slow corner's SPEF of the corrected extraction (maximum RC, as sign-off times that corner).
Figures before run r23 were timed on the nominal extraction.
The core runs from (362.88, 362.88) to (1,995.84, 1,995.84) um in the die.
Places named below are the placement regions of the specification (Floorplan, Placement regions), since the measurement gives no cell positions.
In this layout every crossing has its planned number of cycles at every sink, and no leg has negative slack.
Inside the SRAM outlines 7,230 shapes are pin access, and no other wire or via lies below Metal5.
No cell or shape enters the kept-out corner.
Metal1 carries less than 0.5% of the wire of every leg, so it does not appear in the layer columns.

Choice of stations
==================

The replay latency decides the stations of the replay buses and the code window.
The code window generator runs in lockstep with the replay address counter, so a word and its window must reach every correlator a fixed number of cycles after the address.
That number is 4 on both ports.
The first cycle carries the address from its register at the snapshot pins into the macro.
The second is the macro access, whose derated clock-to-output delay of up to 7.04 ns leaves 1.38 ns, so the capture flops sit at the data pins with no logic in front of them.
The third carries the word from the capture flops to the station in the middle of the correlator row.
The fourth carries it through the port multiplexer and a repeater tree into the input registers of all 12 correlators.
The station splits the way from the capture flops to the far correlator into two legs, measured below at about 1.0 mm and 1.2 to 1.3 mm of routed wire.
The code window, its flags and its tag travel through the same number of registers, so no correlator needs a window delayed against its word.
The other crossings have no latency target, and each of their legs is one cycle between registers that the function needs anyway.

Replay buses
============

Each replay bus carries one 64-bit snapshot word (four samples of 8-bit I and Q) per cycle from ``u_snapshot_a`` or ``u_snapshot_b`` to the 12 correlators during a search.

.. list-table:: Replay stations
   :header-rows: 1
   :widths: 8 40 32 20

   * - edge
     - register
     - cycle that follows
     - budget (ns)
   * - 0
     - ``u_snapshot_port_x.address``
     - address wire into the macro pins
     - 8.42 less macro setup
   * - 1
     - macro address latch
     - macro access and wire to the capture flops
     - 7.04 macro, 1.38 wire
   * - 2
     - ``u_snapshot_port_x.read_word`` (capture flops at the pins)
     - capture flops to the station
     - 8.42
   * - 3
     - ``u_snapshot_port_x.station_word`` (station)
     - port multiplexer, mask of samples 2,046 and 2,047 and repeater tree
     - 8.42
   * - 4
     - ``g_correlator[c].u_correlator.input_word``
     - correlation
     -

.. list-table:: Replay bus A, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - address register to macro
     - 9
     - 9
     - 171
     - 141
     - 4
     - 0
     - 7.224
     - 7.224
     - M2 24%, M3 68%, M4 2%, M5 7%
   * - macro to capture flops
     - 64
     - 64
     - 144
     - 146
     - 1
     - 0
     - 1.867
     - 1.867
     - M2 16%, M3 9%, M4 19%, M5 55%
   * - capture flops to station
     - 64
     - 64
     - 971
     - 967
     - 2
     - 0
     - 6.444
     - 6.444
     - M2 12%, M3 18%, M4 34%, M5 35%
   * - station to correlator inputs
     - 64
     - 768
     - 1,298
     - 930
     - 3
     - 0
     - 5.727
     - 3.407
     - M2 4%, M3 33%, M4 7%, M5 56%

.. list-table:: Replay bus B, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - address register to macro
     - 9
     - 9
     - 235
     - 198
     - 5
     - 1
     - 7.150
     - 7.150
     - M2 25%, M3 73%, M4 2%
   * - macro to capture flops
     - 64
     - 64
     - 213
     - 212
     - 1
     - 0
     - 1.664
     - 1.664
     - M2 6%, M3 7%, M4 15%, M5 72%
   * - capture flops to station
     - 64
     - 64
     - 1,033
     - 965
     - 1
     - 0
     - 6.357
     - 6.357
     - M2 13%, M3 34%, M4 19%, M5 33%
   * - station to correlator inputs
     - 64
     - 768
     - 1,206
     - 981
     - 3
     - 0
     - 5.740
     - 3.407
     - M2 4%, M3 33%, M4 7%, M5 56%

On both ports the station count finds 4 cycles from the address at all 768 correlator inputs.
The address and capture registers of each port are placed in a strip along its macro's pin edge, above snapshot A and below snapshot B.
The address leg is at most 235 um long with up to five repeaters, and only port B has a hold delay cell on it.
The capture flops lie within 212 um of the data pins, and the repair puts at most one buffer in front of them.
This leg keeps 1.87 ns on port A and 1.66 ns on port B, more than the 1.38 ns of the budget, because the flow clocks each SRAM about 0.8 ns ahead of its registers.
On port B it has the least slack in the bus plan outside the NCO phase adders.

Both stations are placed in the column at the middle of the row, port A below port B.
The leg from the capture flops to the station is about 1.0 mm on both ports, close to its span, and needs at most two repeaters.
The correlators stand in one row between the two pin strips, six on each side of the column, so the last leg fans out to both ends of the row.
On both ports its longest path ends at correlator 11, at the east end, through two repeaters and two logic cells.
Both ports keep 3.41 ns at the correlator inputs, where the mask of samples 2,046 and 2,047 also feeds the sinks.

Code window
===========

The code window carries the code bits and epoch bits of the half-chips that the correlators need for the word in flight.
It is 17 bits wide (8 chip bits, 8 epoch bits and the parity of the pass start), and the row leg also carries the valid, first-word and last-word flags, 20 bits in all.
It leaves ``u_code_window`` in the cycle of the replay address and passes ``chips1`` to ``chips3`` (with ``epochs1`` to ``epochs3`` and ``parity1`` to ``parity3``), one stage for each replay edge from 1 to 3.
From stage 3 it is expanded to half-chip positions and reaches ``input_code`` and ``input_epoch`` of every correlator at edge 4, together with the word.
The tags that the correlator assertion compares feed nothing else, so synthesis removes them and they are not in the layout.

.. list-table:: Code window, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - generator to stage 1
     - 17
     - 17
     - 148
     - 147
     - 0
     - 0
     - 7.405
     - 7.405
     - M2 32%, M3 56%, M4 12%
   * - stage 1 to stage 2
     - 17
     - 17
     - 34
     - 33
     - 0
     - 0
     - 7.636
     - 7.636
     - M2 51%, M3 48%, M4 2%
   * - stage 2 to stage 3
     - 17
     - 17
     - 23
     - 22
     - 0
     - 0
     - 7.683
     - 7.683
     - M2 58%, M3 42%
   * - stage 3 to correlator inputs
     - 20
     - 132
     - 1,092
     - 965
     - 4
     - 0
     - 4.276
     - 4.276
     - M2 4%, M3 34%, M4 6%, M5 55%

The station count finds 4 cycles at all 96 code and epoch inputs and at all 36 flag inputs of the correlators.
The generator and stages 1 to 3 are placed in the column at the middle of the row, at most 148 um apart, so nearly all of the length falls on the row leg.
Like the last replay leg, the row leg fans out to both ends of the row, and its longest path ends at correlator 0, at the west end.

Dump chain
==========

The dump chain moves the four 19-bit sums of every correlator (76 bits) to the peak detector during the next pass.
Each correlator's ``dump_out`` register is one station, so a link from correlator c + 1 to correlator c is one cycle, and the chain drains in 12 of the 512 cycles of a pass.
From correlator 0 the sums pass the S1 + S2 and S1 - S2 adders into the first stage of ``u_peak_detector`` (``plus_i1``, ``plus_q1``, ``minus_i1``, ``minus_q1``).

.. list-table:: Dump chain, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - correlator to next correlator (11 links)
     - 836
     - 836
     - 352
     - 327
     - 0
     - 0
     - 6.868
     - 4.839
     - M2 11%, M3 80%, M4 2%, M5 8%
   * - chain end to peak detector
     - 76
     - 80
     - 1,488
     - 816
     - 2
     - 0
     - 1.757
     - 1.757
     - M2 8%, M3 17%, M4 39%, M5 36%

The station count finds 12 cycles from correlator 11 at all 80 inputs of the first peak detector stage (four 20-bit sums).
The longest link runs from correlator 6 to correlator 5, across the column at the middle of the row, and needs no repeater.
The peak detector is not placed next to correlator 0, so the chain end leg spans 816 um.
Its longest path passes 23 logic cells of the adders and one repeater, runs 1.8 times its span and keeps 1.76 ns.

Results path
============

The results path connects ``u_id_decoder`` to the results SRAM ``u_results``.
The decoder drives the macro from its own registers ``sram_addr`` (8 bits), ``sram_wdata`` (32 bits), ``sram_en`` and ``sram_we``, which reach 43 macro pins because the enable and write enable also form the read enable.
Read data returns from the macro outputs into ``read_data`` in the decoder, which the host window then answers from.
Each direction is one cycle, and there is no station in between.

.. list-table:: Results path, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - decoder to results macro
     - 42
     - 43
     - 233
     - 198
     - 5
     - 1
     - 6.466
     - 6.466
     - M2 30%, M3 52%, M4 4%, M5 14%
   * - results macro to decoder
     - 32
     - 32
     - 212
     - 213
     - 1
     - 0
     - 3.104
     - 3.104
     - M2 31%, M3 52%, M4 9%, M5 9%

The station count finds 2 cycles through the macro at all 32 bits of ``read_data``.
The decoder registers that drive the macro and ``read_data`` are placed in a strip below the macro's pin edge.
The read leg carries the macro access and at most 212 um of wire through one repeater, and keeps 3.10 ns.
The write leg runs at most 233 um through up to five repeaters and one hold delay cell.

NCO words
=========

The NCO words set the tone frequency of each front end.
The 32-bit ``tone_word_a`` and ``tone_word_b`` come from ``u_register_file``, and the 16-bit ``tone_offset[0]`` (port A) and ``tone_offset[1]`` (port B) from ``u_loop_unit``.
Each front end samples them into ``tone_word_sampled`` and ``tone_offset_sampled`` at its sample strobe, and the phase adder of ``u_tone_nco`` reads the sampled words into ``phase``.
The sampling register is the only station, and both legs are one cycle.

.. list-table:: NCO words, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - tone word A to front end
     - 32
     - 32
     - 652
     - 653
     - 1
     - 0
     - 6.429
     - 4.510
     - M2 8%, M3 18%, M4 32%, M5 43%
   * - tone offset A to front end
     - 16
     - 16
     - 971
     - 952
     - 1
     - 0
     - 6.106
     - 4.764
     - M2 10%, M3 20%, M4 21%, M5 49%
   * - sampled words A to phase register
     - 48
     - 32
     - 384
     - 218
     - 1
     - 0
     - 1.075
     - 1.075
     - M2 24%, M3 68%, M4 2%, M5 5%
   * - tone word B to front end
     - 32
     - 32
     - 1,970
     - 1,586
     - 2
     - 0
     - 5.535
     - 5.521
     - M2 8%, M3 15%, M4 41%, M5 35%
   * - tone offset B to front end
     - 16
     - 16
     - 2,010
     - 1,363
     - 3
     - 0
     - 5.475
     - 5.475
     - M2 13%, M3 21%, M4 34%, M5 31%
   * - sampled words B to phase register
     - 48
     - 32
     - 345
     - 267
     - 1
     - 0
     - 1.076
     - 1.045
     - M2 28%, M3 61%, M4 7%, M5 4%

The station count finds 2 cycles at all 32 bits of ``phase`` from each word of each port.
The register file is placed about 0.65 mm and the loop unit about 0.95 mm from the sampling registers of front end A, and neither is near front end B, which stands at the east edge below the row.
Both words of port B therefore cross the die, with spans of 1.6 mm for the tone word and 1.4 mm for the tone offset, and about 2.0 mm of wire on two and three repeaters.
These legs still keep more than 5.4 ns at their sinks.
The leg into the phase register stays within the front end, but it includes the carry path of the 32-bit phase adder (25 logic cells on the longest path of port A and 29 on port B).
It has the least slack in the bus plan, 1.08 ns on both ports and 1.05 ns at the sinks of port B.

Front end A
===========

Front end A delivers each baseband sample (8-bit I and Q, 16 bits) from its ``bb_i`` and ``bb_q`` registers to ``sweep_i`` and ``sweep_q`` of ``u_lane_a`` and to ``sample_value`` in ``u_acquisition``.
During a capture ``sample_value`` is packed into the 64-bit ``write_data`` register, which writes one word into the snapshot every four samples.
``write_data`` serves both snapshots, so its leg to snapshot B is listed as well.
Every leg is one cycle.

.. list-table:: Front end A, run r23
   :header-rows: 1
   :widths: 22 5 6 8 7 9 7 7 8 21

   * - leg
     - bits
     - sinks
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - slack (ns)
     - slack at sinks (ns)
     - layers
   * - baseband to lane A
     - 16
     - 16
     - 307
     - 310
     - 0
     - 0
     - 7.019
     - 6.315
     - M2 10%, M3 40%, M4 4%, M5 46%
   * - baseband to snapshot capture
     - 16
     - 16
     - 458
     - 453
     - 0
     - 0
     - 6.981
     - 4.868
     - M2 10%, M3 40%, M4 4%, M5 46%
   * - capture to write data
     - 16
     - 64
     - 219
     - 212
     - 0
     - 0
     - 6.950
     - 2.573
     - M2 24%, M3 39%, M4 36%, M5 2%
   * - write data to snapshot A
     - 64
     - 64
     - 1,176
     - 1,175
     - 4
     - 0
     - 6.121
     - 6.121
     - M2 8%, M3 24%, M4 33%, M5 34%
   * - write data to snapshot B
     - 64
     - 64
     - 2,336
     - 1,036
     - 6
     - 1
     - 5.935
     - 5.935
     - M2 8%, M3 24%, M4 33%, M5 34%

The station count finds 1 cycle from the baseband registers to lane A and 3 cycles to the data pins of each snapshot.
Front end A is placed at the west edge above the correlator row, and its baseband legs stay below 460 um.
The two legs from ``write_data`` are the longest of this crossing, with up to four and six repeaters.
The wire to snapshot B runs more than twice its span, and at 2,336 um it is the longest leg in the bus plan.
Both legs keep more than 5.9 ns, and only the leg to snapshot B has a hold delay cell.

Checks
======

``make bus-plan`` fails when the routed layout departs from the plan.
Every finding is printed as a line that starts with ``FAIL bus plan:``, and a last line gives the count of failures by kind.
A quantity that cannot be measured is a failure as well, so a missing layout, SPEF or constraint file, a Tcl error and a timeout of 30 minutes all end the run with a failure.

.. list-table:: Checks of the bus plan
   :header-rows: 1
   :widths: 20 80

   * - check
     - fails when
   * - stations
     - the register stages between the first and the last register of a crossing, counted on the netlist of the layout, differ from the plan at any sink, or the replay latency differs between the ports
   * - slack
     - the worst setup slack at the slow corner is negative on the paths of a leg or at any of its sinks
   * - SRAM
     - a wire or via of any net, special nets included, lies on Metal1 to Metal4 inside an SRAM outline other than as pin access
   * - kept-out corner
     - a cell, or a wire or via on Metal1 to Metal5, overlaps the northeast corner of the core
   * - measurement
     - a pattern matches no instance, a leg has more or fewer bits than the RTL, a bit reaches no sink, a sink has no setup check or a net of a leg has no parasitics

The station count starts at the source registers of a crossing and follows the netlist through combinational cells to the data pins of the next registers and macros, one stage for each cycle.
Scan, reset and clock pins are not followed, and every register keeps the first stage at which it is reached.

.. list-table:: Cycles in the plan
   :header-rows: 1
   :widths: 30 50 20

   * - crossing
     - from and to
     - cycles
   * - replay bus A and B
     - ``address`` to ``input_word`` of every correlator
     - 4
   * - code window
     - ``u_code_window`` to ``input_code`` and ``input_epoch``, and ``valid0`` and ``flags0`` to ``input_valid``, ``input_first`` and ``input_last``
     - 4
   * - dump chain
     - ``dump_out`` of correlator 11 to stage 1 of ``u_peak_detector``
     - 12
   * - results path
     - ``sram_addr``, ``sram_wdata``, ``sram_en`` and ``sram_we`` through the macro to ``read_data``
     - 2
   * - NCO words
     - ``tone_word_a``, ``tone_word_b`` and ``tone_offset`` to ``phase`` of each front end
     - 2
   * - front end A
     - ``bb_i`` and ``bb_q`` to lane A, and to the data pins of each snapshot
     - 1, 3

Timing reads the slow-corner libraries of the flow, the functional constraints with every clock propagated, and the slow corner's SPEF written with the final layout, at maximum RC (``BUS_SPEF``, by default ``taranto_ocm.spef`` beside the DEF, which the final stage copies from ``taranto_ocm_slow.spef``).
Each leg has two slacks.
The first is the worst path from the source pins of the leg to its sinks, and the second is the worst at those sinks over every path.
They differ where other logic also feeds the sinks, as the mask of samples 2,046 and 2,047 does on the correlator inputs.

A shape inside an SRAM outline is pin access when it belongs to the net of one of the macro's pins, lies on the pin layer or the layer above, and stays within 0.5 um of the pin shape.
The router reaches some pins with a short jog beside them, up to 0.37 um off the pin shape, and the supply vias land on the macro's Metal4 pins.
The kept-out corner is taken from the core area of the layout and ``keepout_side`` of the flow settings, so it follows a new floorplan.

The clock entry is measured from the core pin of the clock pad along the trunk of the clock tree, through buffers that drive a single sink, to the first branch.
It has no stations and no setup check.

``make bus-plan-bad`` copies the routed layout, adds a Metal2 wire over snapshot A and a Metal4 wire and a buffer in the kept-out corner, and drives bit 0 of replay port A from its capture flop past the station.
It runs the check with a setup uncertainty of 8 ns on the core clock and passes only when each of these faults is reported.
