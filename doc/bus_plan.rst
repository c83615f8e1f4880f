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

The figures below were measured on the final routed layout of run r31 and timed on that run's slow-corner SPEF at maximum RC, as sign-off times that corner.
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
The station splits the way from the capture flops to the far correlator into two legs, measured below at about 0.9 to 1.0 mm and 1.1 to 1.2 mm of routed wire.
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

.. list-table:: Replay bus A, run r31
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
     - 147
     - 135
     - 3
     - 0
     - 7.226
     - 7.226
     - M2 25%, M3 70%, M4 3%, M5 2%
   * - macro to capture flops
     - 64
     - 64
     - 614
     - 610
     - 2
     - 0
     - 1.430
     - 1.430
     - M2 7%, M3 15%, M4 16%, M5 62%
   * - capture flops to station
     - 64
     - 64
     - 935
     - 937
     - 2
     - 0
     - 6.185
     - 6.185
     - M2 11%, M3 24%, M4 30%, M5 36%
   * - station to correlator inputs
     - 64
     - 768
     - 1,180
     - 997
     - 2
     - 0
     - 5.486
     - 3.922
     - M2 4%, M3 28%, M4 7%, M5 60%

.. list-table:: Replay bus B, run r31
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
     - 198
     - 199
     - 3
     - 0
     - 7.358
     - 7.358
     - M2 26%, M3 68%, M4 4%, M5 2%
   * - macro to capture flops
     - 64
     - 64
     - 407
     - 400
     - 2
     - 0
     - 1.524
     - 1.524
     - M2 13%, M3 28%, M4 16%, M5 44%
   * - capture flops to station
     - 64
     - 64
     - 987
     - 953
     - 2
     - 0
     - 5.791
     - 5.791
     - M2 12%, M3 41%, M4 14%, M5 33%
   * - station to correlator inputs
     - 64
     - 768
     - 1,132
     - 1,043
     - 2
     - 0
     - 5.439
     - 3.922
     - M2 4%, M3 28%, M4 8%, M5 59%

On both ports the station count finds 4 cycles from the address at all 768 correlator inputs.
The address and capture registers of each port are placed in a strip along its macro's pin edge, above snapshot A and below snapshot B.
The address leg is at most 198 um long with up to three repeaters, and neither port has a hold delay cell on it.
The capture flops lie up to 610 um from the data pins on port A and 400 um on port B, and the repair puts up to two buffers in front of them.
This leg keeps 1.43 ns on port A and 1.52 ns on port B, more than the 1.38 ns of the budget, because the flow clocks each SRAM about 0.8 ns ahead of its registers.
On port A it has the least slack in the bus plan outside the NCO phase adders.

Both stations are placed in the column at the middle of the row, port A below port B.
The leg from the capture flops to the station runs 935 um on port A and 987 um on port B, close to its span, and needs two repeaters.
The correlators stand in one row between the two pin strips, six on each side of the column, so the last leg fans out to both ends of the row.
On both ports its longest path ends at correlator 11, at the east end, through one repeater and two logic cells.
Both ports keep 3.92 ns at the correlator inputs, where the mask of samples 2,046 and 2,047 also feeds the sinks.

Code window
===========

The code window carries the code bits and epoch bits of the half-chips that the correlators need for the word in flight.
It is 17 bits wide (8 chip bits, 8 epoch bits and the parity of the pass start), and the row leg also carries the valid, first-word and last-word flags, 20 bits in all.
It leaves ``u_code_window`` in the cycle of the replay address and passes ``chips1`` to ``chips3`` (with ``epochs1`` to ``epochs3`` and ``parity1`` to ``parity3``), one stage for each replay edge from 1 to 3.
From stage 3 it is expanded to half-chip positions and reaches ``input_code`` and ``input_epoch`` of every correlator at edge 4, together with the word.
The tags that the correlator assertion compares feed nothing else, so synthesis removes them and they are not in the layout.

.. list-table:: Code window, run r31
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
     - 61
     - 54
     - 0
     - 0
     - 7.565
     - 7.565
     - M2 38%, M3 58%, M4 4%
   * - stage 1 to stage 2
     - 17
     - 17
     - 21
     - 21
     - 0
     - 0
     - 7.599
     - 7.599
     - M2 45%, M3 51%, M4 4%
   * - stage 2 to stage 3
     - 17
     - 17
     - 34
     - 34
     - 0
     - 0
     - 7.605
     - 7.605
     - M2 43%, M3 53%, M4 4%
   * - stage 3 to correlator inputs
     - 20
     - 132
     - 1,082
     - 995
     - 3
     - 0
     - 5.447
     - 5.447
     - M2 3%, M3 25%, M4 6%, M5 66%

The station count finds 4 cycles at all 96 code and epoch inputs and at all 36 flag inputs of the correlators.
The generator and stages 1 to 3 are placed in the column at the middle of the row, at most 61 um apart, so nearly all of the length falls on the row leg.
Like the last replay leg, the row leg fans out to both ends of the row, and its longest path ends at correlator 0, at the west end.

Dump chain
==========

The dump chain moves the four 19-bit sums of every correlator (76 bits) to the peak detector during the next pass.
Each correlator's ``dump_out`` register is one station, so a link from correlator c + 1 to correlator c is one cycle, and the chain drains in 12 of the 512 cycles of a pass.
From correlator 0 the sums pass the S1 + S2 and S1 - S2 adders into the first stage of ``u_peak_detector`` (``plus_i1``, ``plus_q1``, ``minus_i1``, ``minus_q1``).

.. list-table:: Dump chain, run r31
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
     - 367
     - 353
     - 0
     - 0
     - 6.947
     - 5.296
     - M2 11%, M3 77%, M4 3%, M5 9%
   * - chain end to peak detector
     - 76
     - 80
     - 629
     - 464
     - 1
     - 0
     - 2.519
     - 2.519
     - M2 20%, M3 42%, M4 26%, M5 11%

The station count finds 12 cycles from correlator 11 at all 80 inputs of the first peak detector stage (four 20-bit sums).
The longest link runs from correlator 6 to correlator 5, across the column at the middle of the row, and needs no repeater.
The chain end leg spans 464 um from correlator 0 to the peak detector.
Its longest path passes six logic cells of the adders and one repeater, runs 1.4 times its span and keeps 2.52 ns.

Results path
============

The results path connects ``u_id_decoder`` to the results SRAM ``u_results``.
The decoder drives the macro from its own registers ``sram_addr`` (8 bits), ``sram_wdata`` (32 bits), ``sram_en`` and ``sram_we``, which reach 43 macro pins because the enable and write enable also form the read enable.
Read data returns from the macro outputs into ``read_data`` in the decoder, which the host window then answers from.
Each direction is one cycle, and there is no station in between.

.. list-table:: Results path, run r31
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
     - 181
     - 155
     - 4
     - 1
     - 6.507
     - 6.507
     - M2 40%, M3 44%, M4 4%, M5 11%
   * - results macro to decoder
     - 32
     - 32
     - 136
     - 134
     - 0
     - 0
     - 3.364
     - 3.364
     - M2 46%, M3 52%, M4 2%

The station count finds 2 cycles through the macro at all 32 bits of ``read_data``.
The decoder registers that drive the macro and ``read_data`` are placed in a strip below the macro's pin edge.
The read leg carries the macro access and at most 136 um of wire with no repeater, and keeps 3.36 ns.
The write leg runs at most 181 um through up to four repeaters and one hold delay cell.

NCO words
=========

The NCO words set the tone frequency of each front end.
The 32-bit ``tone_word_a`` and ``tone_word_b`` come from ``u_register_file``, and the 16-bit ``tone_offset[0]`` (port A) and ``tone_offset[1]`` (port B) from ``u_loop_unit``.
Each front end samples them into ``tone_word_sampled`` and ``tone_offset_sampled`` at its sample strobe, and the phase adder of ``u_tone_nco`` reads the sampled words into ``phase``.
The sampling register is the only station, and both legs are one cycle.

.. list-table:: NCO words, run r31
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
     - 468
     - 457
     - 0
     - 0
     - 6.897
     - 5.099
     - M2 10%, M3 26%, M4 31%, M5 33%
   * - tone offset A to front end
     - 16
     - 16
     - 1,761
     - 1,310
     - 3
     - 0
     - 5.883
     - 5.038
     - M2 7%, M3 22%, M4 19%, M5 52%
   * - sampled words A to phase register
     - 48
     - 32
     - 479
     - 281
     - 2
     - 0
     - 1.108
     - 1.108
     - M2 32%, M3 61%, M4 6%, M5 1%
   * - tone word B to front end
     - 32
     - 32
     - 1,725
     - 1,532
     - 3
     - 0
     - 5.661
     - 3.991
     - M2 7%, M3 11%, M4 42%, M5 40%
   * - tone offset B to front end
     - 16
     - 16
     - 1,834
     - 1,052
     - 4
     - 0
     - 6.039
     - 3.995
     - M2 7%, M3 18%, M4 36%, M5 39%
   * - sampled words B to phase register
     - 48
     - 32
     - 477
     - 206
     - 1
     - 0
     - 1.039
     - 1.039
     - M2 25%, M3 68%, M4 3%, M5 4%

The station count finds 2 cycles at all 32 bits of ``phase`` from each word of each port.
The register file is placed about 0.46 mm and the loop unit about 1.3 mm from the sampling registers of front end A, and neither is near front end B, which stands at the east edge below the row.
Three legs therefore span more than 1 mm: the tone offset of port A (1.3 mm) and the tone word and tone offset of port B (1.5 mm and 1.1 mm).
They carry 1.7 to 1.8 mm of wire on three or four repeaters, and at 1,834 um the tone offset of port B is the longest leg in the bus plan.
They keep more than 5.6 ns on their own paths and more than 3.9 ns at their sinks.
The leg into the phase register stays within the front end, but it includes the carry path of the 32-bit phase adder (40 logic cells on the longest path of port A and 45 on port B).
It has the least slack in the bus plan, 1.11 ns on port A and 1.04 ns on port B, both on its own paths and at its sinks.

Front end A
===========

Front end A delivers each baseband sample (8-bit I and Q, 16 bits) from its ``bb_i`` and ``bb_q`` registers to ``sweep_i`` and ``sweep_q`` of ``u_lane_a`` and to ``sample_value`` in ``u_acquisition``.
During a capture ``sample_value`` is packed into the 64-bit ``write_data`` register, which writes one word into the snapshot every four samples.
``write_data`` serves both snapshots, so its leg to snapshot B is listed as well.
Every leg is one cycle.

.. list-table:: Front end A, run r31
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
     - 883
     - 841
     - 1
     - 0
     - 6.322
     - 5.662
     - M2 12%, M3 9%, M4 50%, M5 29%
   * - baseband to snapshot capture
     - 16
     - 16
     - 999
     - 727
     - 2
     - 0
     - 5.726
     - 5.166
     - M2 12%, M3 9%, M4 50%, M5 29%
   * - capture to write data
     - 16
     - 64
     - 454
     - 453
     - 0
     - 0
     - 6.489
     - 3.206
     - M2 16%, M3 55%, M4 19%, M5 9%
   * - write data to snapshot A
     - 64
     - 64
     - 1,095
     - 1,023
     - 3
     - 0
     - 6.738
     - 6.738
     - M2 5%, M3 24%, M4 31%, M5 40%
   * - write data to snapshot B
     - 64
     - 64
     - 1,139
     - 1,081
     - 4
     - 1
     - 6.037
     - 6.037
     - M2 5%, M3 24%, M4 31%, M5 40%

The station count finds 1 cycle from the baseband registers to lane A and 3 cycles to the data pins of each snapshot.
Front end A is placed at the west edge above the correlator row, and its baseband legs run 883 um to lane A and 999 um to the snapshot capture, through one and two repeaters.
The two legs from ``write_data`` are the longest of this crossing, with three and four repeaters, and both run close to their spans.
Both legs keep more than 6.0 ns, and only the leg to snapshot B has a hold delay cell.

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
