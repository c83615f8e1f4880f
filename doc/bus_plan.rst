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

The figures below were measured on the final routed layout of run r14 (commit aa25f99), timed on the SPEF written with it.
Positions are in um from the core origin, which lies at (241.92, 241.92) um in the die.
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
The station splits the way from the capture flops to the far correlator into two legs, measured below at about 1.0 mm and 1.4 to 1.6 mm of routed wire.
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

.. list-table:: Replay bus A, run r14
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
     - 119
     - 86
     - 3
     - 1
     - 7.284
     - 7.284
     - M2 38%, M3 54%, M4 8%
   * - macro to capture flops
     - 64
     - 64
     - 80
     - 77
     - 1
     - 0
     - 1.936
     - 1.936
     - M2 38%, M3 19%, M4 20%, M5 23%
   * - capture flops to station
     - 64
     - 64
     - 968
     - 965
     - 1
     - 0
     - 5.941
     - 5.941
     - M2 18%, M3 26%, M4 31%, M5 26%
   * - station to correlator inputs
     - 64
     - 768
     - 1,403
     - 1,005
     - 1
     - 0
     - 4.717
     - 2.947
     - M2 7%, M3 36%, M4 12%, M5 44%

.. list-table:: Replay bus B, run r14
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
     - 65
     - 60
     - 0
     - 0
     - 7.289
     - 7.289
     - M2 41%, M3 53%, M4 5%
   * - macro to capture flops
     - 64
     - 64
     - 67
     - 67
     - 1
     - 0
     - 2.154
     - 2.154
     - M2 43%, M3 30%, M4 15%, M5 12%
   * - capture flops to station
     - 64
     - 64
     - 955
     - 940
     - 0
     - 0
     - 6.278
     - 6.278
     - M2 15%, M3 38%, M4 23%, M5 24%
   * - station to correlator inputs
     - 64
     - 768
     - 1,561
     - 971
     - 1
     - 0
     - 4.686
     - 2.947
     - M2 7%, M3 38%, M4 11%, M5 45%

On both ports the station count finds 4 cycles from the address at all 768 correlator inputs.
The address and capture registers of each port are placed in a strip along its macro's pin edge, at y 678 to 693 above snapshot A and at y 1,075 to 1,090 below snapshot B.
The address leg is at most 119 um long, and only port A has a hold delay cell on it.
The capture flops lie within 77 um of the data pins, and the repair put one buffer in front of them on some bits of each port.
This leg keeps 1.94 ns on port A and 2.15 ns on port B, more than the 1.38 ns of the budget, because the flow clocks each SRAM about 0.8 ns ahead of its registers.

Both stations are placed in the column at the middle of the row (x 737 to 896), port A at y 833 to 884 and port B at y 884 to 935.
The leg from the capture flops to the station is about 0.96 mm on both ports, close to its span, and needs at most one repeater.
The correlators stand in one row between the two pin strips (y 717 to 1,051), six on each side of the column, so the last leg fans out to both ends of the row.
On port A its longest path ends at correlator 11, at the east end.
On port B the longest path, 1,561 um through two logic cells and no buffer, ends at correlator 5, which stands beside the column less than 500 um from the station, so this path runs far off the direct way.
Both ports keep 2.95 ns at the correlator inputs, where the mask of samples 2,046 and 2,047 also feeds the sinks.

Code window
===========

The code window carries the code bits and epoch bits of the half-chips that the correlators need for the word in flight.
It is 17 bits wide (8 chip bits, 8 epoch bits and the parity of the pass start), and the row leg also carries the valid, first-word and last-word flags, 20 bits in all.
It leaves ``u_code_window`` in the cycle of the replay address and passes ``chips1`` to ``chips3`` (with ``epochs1`` to ``epochs3`` and ``parity1`` to ``parity3``), one stage for each replay edge from 1 to 3.
From stage 3 it is expanded to half-chip positions and reaches ``input_code`` and ``input_epoch`` of every correlator at edge 4, together with the word.
The tags that the correlator assertion compares feed nothing else, so synthesis removes them and they are not in the layout.

.. list-table:: Code window, run r14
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
     - 69
     - 70
     - 0
     - 0
     - 7.525
     - 7.525
     - M2 41%, M3 56%, M4 3%
   * - stage 1 to stage 2
     - 17
     - 17
     - 43
     - 38
     - 0
     - 0
     - 7.635
     - 7.635
     - M2 41%, M3 45%, M4 14%
   * - stage 2 to stage 3
     - 17
     - 17
     - 113
     - 111
     - 0
     - 0
     - 7.339
     - 7.339
     - M2 58%, M3 39%, M4 3%
   * - stage 3 to correlator inputs
     - 20
     - 132
     - 1,430
     - 1,090
     - 3
     - 0
     - 4.066
     - 4.066
     - M2 7%, M3 35%, M4 11%, M5 46%

The station count finds 4 cycles at all 96 code and epoch inputs and at all 36 flag inputs of the correlators.
The generator and stages 1 to 3 are placed in the column at the middle of the row, at most 113 um apart, so nearly all of the length falls on the row leg.
Like the last replay leg, the row leg fans out to both ends of the row, and its longest path ends at correlator 0, at the west end.

Dump chain
==========

The dump chain moves the four 19-bit sums of every correlator (76 bits) to the peak detector during the next pass.
Each correlator's ``dump_out`` register is one station, so a link from correlator c + 1 to correlator c is one cycle, and the chain drains in 12 of the 512 cycles of a pass.
From correlator 0 the sums pass the S1 + S2 and S1 - S2 adders into the first stage of ``u_peak_detector`` (``plus_i1``, ``plus_q1``, ``minus_i1``, ``minus_q1``).

.. list-table:: Dump chain, run r14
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
     - 378
     - 361
     - 0
     - 0
     - 6.929
     - 4.502
     - M2 12%, M3 77%, M4 2%, M5 9%
   * - chain end to peak detector
     - 76
     - 80
     - 1,313
     - 857
     - 0
     - 0
     - 1.613
     - 1.613
     - M2 8%, M3 13%, M4 60%, M5 20%

The station count finds 12 cycles from correlator 11 at all 80 inputs of the first peak detector stage (four 20-bit sums).
The longest link runs from correlator 6 to correlator 5, across the column at the middle of the row, and needs no repeater.
The peak detector is not placed next to correlator 0, so the chain end leg spans 857 um.
Its longest path passes 20 logic cells of the adders without a repeater, runs 1.5 times its span and keeps 1.61 ns, the least slack in the bus plan outside the NCO phase adders.

Results path
============

The results path connects ``u_id_decoder`` to the results SRAM ``u_results``.
The decoder drives the macro from its own registers ``sram_addr`` (8 bits), ``sram_wdata`` (32 bits), ``sram_en`` and ``sram_we``, which reach 43 macro pins because the enable and write enable also form the read enable.
Read data returns from the macro outputs into ``read_data`` in the decoder, which the host window then answers from.
Each direction is one cycle, and there is no station in between.

.. list-table:: Results path, run r14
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
     - 230
     - 193
     - 4
     - 1
     - 6.470
     - 6.470
     - M2 30%, M3 48%, M4 6%, M5 16%
   * - results macro to decoder
     - 32
     - 32
     - 99
     - 98
     - 0
     - 0
     - 3.321
     - 3.321
     - M2 55%, M3 34%, M4 11%

The station count finds 2 cycles through the macro at all 32 bits of ``read_data``.
The decoder registers that drive the macro and ``read_data`` are placed in a strip below the macro's pin edge (y 1,472 to 1,502, under pins at y 1,512).
The read leg therefore carries the macro access and at most 99 um of wire, with no repeater, and keeps 3.32 ns.
The write leg runs at most 230 um through up to four repeaters and one hold delay cell.

NCO words
=========

The NCO words set the tone frequency of each front end.
The 32-bit ``tone_word_a`` and ``tone_word_b`` come from ``u_register_file``, and the 16-bit ``tone_offset[0]`` (port A) and ``tone_offset[1]`` (port B) from ``u_loop_unit``.
Each front end samples them into ``tone_word_sampled`` and ``tone_offset_sampled`` at its sample strobe, and the phase adder of ``u_tone_nco`` reads the sampled words into ``phase``.
The sampling register is the only station, and both legs are one cycle.

.. list-table:: NCO words, run r14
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
     - 786
     - 777
     - 0
     - 0
     - 6.515
     - 3.632
     - M2 11%, M3 20%, M4 32%, M5 36%
   * - tone offset A to front end
     - 16
     - 16
     - 850
     - 817
     - 0
     - 0
     - 6.440
     - 3.880
     - M2 11%, M3 18%, M4 32%, M5 39%
   * - sampled words A to phase register
     - 48
     - 32
     - 320
     - 318
     - 0
     - 0
     - 1.052
     - 1.052
     - M2 36%, M3 47%, M4 17%
   * - tone word B to front end
     - 32
     - 32
     - 2,688
     - 1,642
     - 1
     - 0
     - 5.438
     - 5.216
     - M2 10%, M3 18%, M4 32%, M5 40%
   * - tone offset B to front end
     - 16
     - 16
     - 2,543
     - 1,511
     - 1
     - 0
     - 5.743
     - 5.213
     - M2 15%, M3 24%, M4 35%, M5 26%
   * - sampled words B to phase register
     - 48
     - 32
     - 323
     - 272
     - 1
     - 0
     - 1.001
     - 1.001
     - M2 37%, M3 52%, M4 7%, M5 4%

The station count finds 2 cycles at all 32 bits of ``phase`` from each word of each port.
The register file and the loop unit are placed about 0.8 mm from the sampling registers of front end A and not near front end B, which stands at the east edge below the row.
Both words of port B therefore cross the die, with spans of 1.5 and 1.6 mm and 2.5 to 2.7 mm of wire on one repeater each.
These legs still keep more than 5.2 ns at their sinks.
The leg into the phase register stays within the front end, but it includes the carry path of the 32-bit phase adder (up to 43 logic cells).
It has the least slack in the bus plan, 1.05 ns on port A and 1.00 ns on port B.

Front end A
===========

Front end A delivers each baseband sample (8-bit I and Q, 16 bits) from its ``bb_i`` and ``bb_q`` registers to ``sweep_i`` and ``sweep_q`` of ``u_lane_a`` and to ``sample_value`` in ``u_acquisition``.
During a capture ``sample_value`` is packed into the 64-bit ``write_data`` register, which writes one word into the snapshot every four samples.
``write_data`` serves both snapshots, so its leg to snapshot B is listed as well.
Every leg is one cycle.

.. list-table:: Front end A, run r14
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
     - 365
     - 367
     - 0
     - 0
     - 6.927
     - 6.026
     - M2 18%, M3 29%, M4 21%, M5 33%
   * - baseband to snapshot capture
     - 16
     - 16
     - 469
     - 454
     - 0
     - 0
     - 6.762
     - 4.520
     - M2 18%, M3 29%, M4 21%, M5 33%
   * - capture to write data
     - 16
     - 64
     - 319
     - 289
     - 0
     - 0
     - 6.850
     - 3.814
     - M2 25%, M3 50%, M4 14%, M5 11%
   * - write data to snapshot A
     - 64
     - 64
     - 1,398
     - 1,121
     - 4
     - 0
     - 5.787
     - 5.787
     - M2 11%, M3 31%, M4 28%, M5 30%
   * - write data to snapshot B
     - 64
     - 64
     - 2,181
     - 1,064
     - 5
     - 0
     - 5.018
     - 5.018
     - M2 11%, M3 31%, M4 28%, M5 30%

The station count finds 1 cycle from the baseband registers to lane A and 3 cycles to the data pins of each snapshot.
Front end A is placed at the west edge above the correlator row (x 0 to 326, y 1,112 to 1,303), and its baseband legs stay below 470 um.
The two legs from ``write_data`` are the longest of this crossing, with up to four and five repeaters.
The wire to snapshot B runs twice its span.
Both legs keep more than 5.0 ns and need no hold delay cell.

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

Timing reads the slow-corner libraries of the flow, the functional constraints with every clock propagated, and the SPEF written with the final layout (``BUS_SPEF``, by default the file beside the DEF).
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
