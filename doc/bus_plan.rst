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
   * - length
     - routed wire along the tree from the driver pin to a sink pin, summed over every net on the way, for the sink of the leg that lies farthest by this measure
   * - span
     - Manhattan distance from the driver pin to the farthest sink pin
   * - repeaters
     - most buffers on the path of any bit, counting inverters only where they were inserted after synthesis
   * - delay cells
     - most hold delay cells on the path of any bit
   * - layers
     - share of the routed length of all nets of the leg on each metal layer

The checks that make ``make bus-plan`` fail follow under Checks.

Choice of stations
==================

The replay latency decides the stations of the replay buses and the code window.
The code window generator runs in lockstep with the replay address counter, so a word and its window must reach every correlator a fixed number of cycles after the address.
That number is 4 on both ports.
The first cycle carries the address from its register at the snapshot pins into the macro.
The second is the macro access, whose derated clock-to-output delay of up to 7.04 ns leaves 1.38 ns, so the capture flops sit at the data pins with no logic in front of them.
The third carries the word from the capture flops to the station in the middle of the correlator row.
The fourth carries it through the port multiplexer and a repeater tree into the input registers of all 12 correlators.
The station splits the way from the capture flops to the far correlator into two legs, measured below at about 1.0 mm and 1.5 mm of routed wire on each port.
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

.. list-table:: Replay bus A, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - address register to macro
     - 9
     - 573
     - 545
     - 1
     - 2
     - M1 1%, M2 12%, M3 33%, M4 39%, M5 16%
   * - macro to capture flops
     - 64
     - 38
     - 38
     - 1
     - 0
     - M1 14%, M2 69%, M3 13%, M4 3%
   * - capture flops to station
     - 64
     - 1,032
     - 1,031
     - 2
     - 0
     - M2 8%, M3 20%, M4 46%, M5 25%
   * - station to correlator inputs
     - 64
     - 1,535
     - 876
     - 2
     - 0
     - M1 1%, M2 15%, M3 41%, M4 30%, M5 13%

.. list-table:: Replay bus B, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - address register to macro
     - 9
     - 292
     - 255
     - 1
     - 1
     - M1 1%, M2 16%, M3 48%, M4 9%, M5 25%
   * - macro to capture flops
     - 64
     - 37
     - 35
     - 1
     - 0
     - M1 15%, M2 70%, M3 13%, M4 2%
   * - capture flops to station
     - 64
     - 994
     - 995
     - 1
     - 0
     - M2 9%, M3 29%, M4 8%, M5 53%
   * - station to correlator inputs
     - 64
     - 1,537
     - 873
     - 2
     - 0
     - M1 1%, M2 15%, M3 42%, M4 30%, M5 12%

The capture flops lie within 40 um of the data pins on both ports, but the repair put one buffer between the macro output and the capture flop on some bits.
The address registers were not placed at the pins, so the address of port A travels up to 545 um and passes two hold delay cells.
Both stations were placed together near (640, 1,040), between the pin edge of snapshot A at y 667 and that of snapshot B at y 1,100.
The last leg is much longer than its span because the correlators were not placed in one straight row.
Correlators 0 to 7 stand in a column near x 420 from y 950 to 1,400, and correlators 8 to 11 run east from there to x 800, so the repeater tree reaches correlator 11 last.

Code window
===========

The code window carries the code bits and epoch bits of the half-chips that the correlators need for the word in flight.
It is 17 bits wide (8 chip bits, 8 epoch bits and the parity of the pass start), and the row leg also carries the valid, first-word and last-word flags, 20 bits in all.
It leaves ``u_code_window`` in the cycle of the replay address and passes ``chips1`` to ``chips3`` (with ``epochs1`` to ``epochs3`` and ``parity1`` to ``parity3``), one stage for each replay edge from 1 to 3.
From stage 3 it is expanded to half-chip positions and reaches ``input_code`` and ``input_epoch`` of every correlator at edge 4, together with the word.
The tags that the correlator assertion compares feed nothing else, so synthesis removes them and they are not in the layout.

.. list-table:: Code window, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - generator to stage 1
     - 17
     - 93
     - 81
     - 0
     - 0
     - M1 7%, M2 43%, M3 47%, M4 3%
   * - stage 1 to stage 2
     - 17
     - 39
     - 39
     - 0
     - 0
     - M1 4%, M2 41%, M3 55%
   * - stage 2 to stage 3
     - 17
     - 25
     - 26
     - 0
     - 0
     - M1 5%, M2 52%, M3 43%
   * - stage 3 to correlator inputs
     - 20
     - 1,420
     - 715
     - 3
     - 0
     - M1 1%, M2 14%, M3 39%, M4 33%, M5 13%

Stages 1 to 3 are placed close together, so all of the length falls on the row leg, like the last leg of the replay bus.

Dump chain
==========

The dump chain moves the four 19-bit sums of every correlator (76 bits) to the peak detector during the next pass.
Each correlator's ``dump_out`` register is one station, so a link from correlator c + 1 to correlator c is one cycle, and the chain drains in 12 of the 512 cycles of a pass.
From correlator 0 the sums pass the S1 + S2 and S1 - S2 adders into the first stage of ``u_peak_detector`` (``plus_i1``, ``plus_q1``, ``minus_i1``, ``minus_q1``).

.. list-table:: Dump chain, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - correlator to next correlator (11 links)
     - 836
     - 366
     - 366
     - 0
     - 0
     - M1 3%, M2 44%, M3 39%, M4 13%, M5 1%
   * - chain end to peak detector
     - 76
     - 626
     - 555
     - 1
     - 0
     - M1 2%, M2 47%, M3 47%, M4 4%

The chain end leg includes the carry path of the adders, which is why its length exceeds its span.

Results path
============

The results path connects ``u_id_decoder`` to the results SRAM ``u_results``.
The decoder drives the macro from its own registers ``sram_addr`` (8 bits), ``sram_wdata`` (32 bits), ``sram_en`` and ``sram_we``, which reach 43 macro pins because the enable and write enable also form the read enable.
Read data returns from the macro outputs into ``read_data`` in the decoder, which the host window then answers from.
Each direction is one cycle, and there is no station in between.

.. list-table:: Results path, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - decoder to results macro
     - 42
     - 1,445
     - 830
     - 6
     - 2
     - M1 2%, M2 19%, M3 29%, M4 24%, M5 26%
   * - results macro to decoder
     - 32
     - 1,306
     - 477
     - 1
     - 0
     - M1 11%, M2 20%, M3 26%, M4 34%, M5 10%

In this layout ``read_data`` is not placed at the macro pins.
Its flops lie between y 1,070 and 1,490 below pins at y 1,512, so the read leg carries a macro access and up to 1.3 mm of wire in one cycle.
Its slack must be read from the sign-off timing of the final layout.

NCO words
=========

The NCO words set the tone frequency of each front end.
The 32-bit ``tone_word_a`` and ``tone_word_b`` come from ``u_register_file``, and the 16-bit ``tone_offset[0]`` (port A) and ``tone_offset[1]`` (port B) from ``u_loop_unit``.
Each front end samples them into ``tone_word_sampled`` and ``tone_offset_sampled`` at its sample strobe, and the phase adder of ``u_tone_nco`` reads the sampled words into ``phase``.
The sampling register is the only station, and both legs are one cycle.

.. list-table:: NCO words, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - tone word A to front end
     - 32
     - 166
     - 165
     - 0
     - 0
     - M1 1%, M2 24%, M3 42%, M4 33%
   * - tone offset A to front end
     - 16
     - 195
     - 184
     - 0
     - 0
     - M1 2%, M2 29%, M3 32%, M4 35%, M5 2%
   * - sampled words A to phase register
     - 48
     - 404
     - 399
     - 0
     - 0
     - M1 5%, M2 50%, M3 35%, M4 10%
   * - tone word B to front end
     - 32
     - 412
     - 259
     - 0
     - 0
     - M1 2%, M2 21%, M3 56%, M4 16%, M5 5%
   * - tone offset B to front end
     - 16
     - 609
     - 587
     - 0
     - 0
     - M1 1%, M2 18%, M3 28%, M4 36%, M5 17%
   * - sampled words B to phase register
     - 48
     - 312
     - 304
     - 1
     - 0
     - M1 3%, M2 39%, M3 44%, M4 13%

The sampled words and the NCO of port A were placed near the loop unit, around (790, 550), rather than beside the rest of the front end.
The leg into the phase register is longer than the others because it includes the carry path of the 32-bit phase adder.

Front end A
===========

Front end A delivers each baseband sample (8-bit I and Q, 16 bits) from its ``bb_i`` and ``bb_q`` registers to ``sweep_i`` and ``sweep_q`` of ``u_lane_a`` and to ``sample_value`` in ``u_acquisition``.
During a capture ``sample_value`` is packed into the 64-bit ``write_data`` register, which writes one word into the snapshot every four samples.
``write_data`` serves both snapshots, so its leg to snapshot B is listed as well.
Every leg is one cycle.

.. list-table:: Front end A, experimental layout
   :header-rows: 1
   :widths: 28 7 9 9 10 8 29

   * - leg
     - bits
     - length (um)
     - span (um)
     - repeaters
     - delay cells
     - layers
   * - baseband to lane A
     - 16
     - 180
     - 182
     - 0
     - 0
     - M1 1%, M2 19%, M3 49%, M4 29%, M5 2%
   * - baseband to snapshot capture
     - 16
     - 361
     - 361
     - 0
     - 0
     - M1 1%, M2 19%, M3 49%, M4 29%, M5 2%
   * - capture to write data
     - 16
     - 174
     - 176
     - 0
     - 0
     - M1 1%, M2 41%, M3 37%, M4 21%
   * - write data to snapshot A
     - 64
     - 1,472
     - 1,162
     - 6
     - 3
     - M1 1%, M2 11%, M3 38%, M4 24%, M5 25%
   * - write data to snapshot B
     - 64
     - 1,067
     - 1,036
     - 5
     - 2
     - M1 1%, M2 11%, M3 38%, M4 24%, M5 25%

The front end A registers were placed near (590, 820), next to lane A and the acquisition engine, so the baseband legs are short.
``write_data`` sits between the two snapshots near (730, 975), which makes the leg to the far pins of snapshot A the longest of this crossing.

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
