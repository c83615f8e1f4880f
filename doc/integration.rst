=======================
Taranto-OCM integration
=======================

Taranto-OCM is a flat IHP SG13G2 die, 2,359 um square as sawn (5,564,881 um2), with 72 pads in one ring, 18 on each edge, and a bond pad in front of every pad.
The core is 1,632.96 um square and runs from (362.88, 362.88) to (1,995.84, 1,995.84) um, with the origin at the southwest corner of the die.
Coordinates below are in um from that origin.
The pad numbers, cells and positions are listed in ``doc/pads.rst``, and the pins, SPI protocol and registers are specified in ``doc/interface.rst``.

Outline
=======

The outline is the sawn die, and the layout database, the LEF abstract, the GDS and the pad table all give it as (0, 0) to (2,359, 2,359).
From the die edge inwards it holds the seal ring's band, the bond pads, the pad cells, the core ring and the core.

.. list-table:: Bands from the die edge
   :header-rows: 1
   :widths: 26 18 56

   * - band
     - depth (um)
     - contents
   * - seal ring
     - 0 to 70
     - the kit's seal ring, drawn over the whole die with its boundary on the die edge: passivation ring 25 to 29.2 um in, metal and contact rings 32.2 to 36.4 um in; no other shape
   * - bond pads
     - 70 to 140
     - 72 bond pads of the kit, 70 x 70 um, each abutting its pad cell's pad pin and centred on the cell, with a passivation opening of 65.7 um square
   * - pad cells
     - 140 to 320
     - pad cells, corner cells and pad fillers, joined by abutment
   * - core ring
     - 320 to 362.88
     - the TopMetal1 and TopMetal2 supply ring, 8 to 33 um outside the core
   * - core
     - from 362.88
     - standard cells and SRAMs

The core's corner lies on the 30.24 um row and site grid from the die origin and the die side is a whole micron, so the core stands 0.14 um south-west of the die's centre.
Neighbouring bond pads stand 25 or 26 um apart, and each stands 33.6 um from the seal ring's metal, above the 25 um that the kit recommends between pad and seal ring for wire bonding.
Each bond pad's centre is listed in ``doc/pads.rst``.
The kit's bond pad abutting its pad cell breaks the recommended rule Pad.fR of the kit's deck; sign-off reports those markers and does not count them.

Supplies
========

The core runs from VDD and VSS and the pad drivers from IOVDD and IOVSS.
The four rails of the pad ring are joined by abutment of the pad cells and corners and run round the die without a break.
The core grid is a ring on TopMetal1 and TopMetal2 with straps over the whole core, and each of the 12 core supply pads joins its ring by straps of its own.

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 14 30 14 20 22

   * - net
     - pads
     - nominal
     - sign-off range
     - use
   * - VDD
     - 17, 21, 25, 52, 58, 62
     - 1.20 V
     - 1.08 to 1.32 V
     - core supply
   * - VSS
     - 16, 22, 26, 53, 57, 61
     - 0 V
     -
     - core ground
   * - IOVDD
     - 19, 23, 35, 56, 60
     - 3.3 V
     - 3.0 to 3.6 V
     - I/O supply
   * - IOVSS
     - 20, 24, 36, 55, 59
     - 0 V
     -
     - I/O ground

The ranges are those of the kit's corners that sign-off reads.

.. list-table:: Corners
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - corner
     - VDD
     - IOVDD
     - temperature
     - pad Liberty
   * - ``slow_1p08V_125C``
     - 1.08 V
     - 3.0 V
     - 125 C
     - ``sg13g2_io_slow_1p08V_3p0V_125C``
   * - ``typ_1p20V_25C``
     - 1.20 V
     - 3.3 V
     - 25 C
     - ``sg13g2_io_typ_1p2V_3p3V_25C``
   * - ``fast_1p32V_m40C``
     - 1.32 V
     - 3.6 V
     - -40 C
     - ``sg13g2_io_fast_1p32V_3p6V_m40C``

Sign-off times both modes at the three corners and reads power and IR drop at the typical corner.
At the workload the chip takes 51.9 mW, and the static drop of the core grid, fed at the 12 core supply pads, is 0.28% on VDD and 0.34% on VSS (4.0 mV), both from run r14.
The west and east edges carry no I/O supply pad, so their 16 signal pads each take IOVDD and IOVSS through the ring rails from the north and south edges.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 30 40

   * - clock
     - pad
     - dir
     - frequency
     - source
   * - ``clk``
     - 27
     - in
     - 115.2 MHz (8.68 ns), 25 MHz (40 ns) in scan shift
     - board clock, the only clock of the core
   * - ``adc_a_dclk``
     - 2
     - in
     - 1.8 MHz (555.52 ns)
     - data clock of ADC A, asynchronous to ``clk``
   * - ``adc_b_dclk``
     - 51
     - in
     - 1.8 MHz (555.52 ns)
     - data clock of ADC B, asynchronous to ``clk``
   * - ``spi_sclk``
     - 72
     - in
     - up to 25 MHz (40 ns)
     - host, asynchronous to ``clk``, low while ``spi_cs_n`` is high
   * - ``adc_a_cnv``
     - 1
     - out
     - ``clk`` / 64, 1.8 MHz
     - convert clock of ADC A, from a divider register in the core
   * - ``adc_b_cnv``
     - 54
     - out
     - ``clk`` / 64, 1.8 MHz
     - convert clock of ADC B, from a divider register in the core

Each convert clock is high for 32 ``clk`` periods and low for 32.
It is defined as a generated clock at its output pin, because the divider register drives the pad with no gate between them.
Both convert clocks are low while the core is in reset, and their first rising edge comes within 4 ``clk`` periods after ``rst_n`` rises.
Each ADC must return one rising data clock edge per conversion, at any phase to the convert clock, and is expected to stop its data clock while the convert clock is stopped.

The data clocks and ``spi_sclk`` are asynchronous to ``clk`` and to each other.
Every crossing goes through a two-flop synchronizer, or carries a word that is held stable behind a synchronized toggle.
Timing is closed with a setup uncertainty of 0.26 ns and a hold uncertainty of 50 ps on every clock, and with cell and wire delays derated by 5% either way.
The jitter of the board's ``clk`` must stay within that uncertainty.

In test mode three clock multiplexers put ``clk`` on the two ADC domains and the SPI domain, so every register runs from ``clk`` and the data clock and ``spi_sclk`` pins are not used.

Resets
======

``rst_n`` (pad 28) is the only reset input. It is active low and asserts all domains asynchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - domain
     - reset from
     - asserted
     - released
   * - core (``clk``)
     - ``rst_n`` through the synchronizer ``u_core_reset``
     - as ``rst_n`` falls
     - at the second rising ``clk`` edge after ``rst_n`` rises
   * - ADC A, ADC B
     - the core reset, through a synchronizer on each data clock
     - with the core reset
     - at the second rising data clock edge after the core release
   * - SPI
     - ``rst_n`` directly
     - as ``rst_n`` falls
     - as ``rst_n`` rises
   * - SPI start flag
     - ``rst_n`` low or ``spi_cs_n`` high
     - while either holds
     - on the falling ``spi_sclk`` edge after the first rising edge of a transaction

Each synchronizer clears both of its flops as its reset input falls, and every register of its domain is cleared by the same assertion.
No clock edge is therefore needed while ``rst_n`` is low, and the low time only has to cover the pad and the reset trees.
The SPI domain has no synchronizer because ``spi_sclk`` is idle while ``spi_cs_n`` is high around the release.
The ADC domains are released only after the core, because the data clocks run only once the convert clocks do.

.. list-table:: Reset requirements
   :header-rows: 1
   :widths: 50 50

   * - requirement
     - value
   * - ``rst_n`` low
     - at least 100 ns, and while VDD, IOVDD and ``clk`` come up
   * - ``clk`` when ``rst_n`` rises
     - running, so that the core follows the SPI slave out of reset within 2 periods
   * - ``spi_cs_n`` high and ``spi_sclk`` low
     - when ``rst_n`` rises and for at least 100 ns after
   * - ``spi_cs_n`` high between transactions
     - at least 100 ns
   * - first ADC word taken
     - the one captured at the third rising data clock edge after the core release
   * - STATUS.ready
     - set within 300 ``clk`` cycles after ``rst_n`` rises

In test mode (``test_mode`` = 1) the synchronizers are bypassed and ``rst_n`` drives all resets directly.
In mode shift it is timed as a tester input against ``clk``, as given below.

Port timing and board loads
===========================

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
The constraints take each input as driven by an ``sg13g2_buf_4`` and load each output with 10 pF.
Budgets count from the clock edge at its pin, so the clock tree inside the chip is part of each path.
The budgets below are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``, with the board model and margins of ``constraints/environment.sdc``, and sign-off run r14 meets them in both modes at the three corners.

.. list-table:: Mode func (``test_mode`` = 0, ``scan_en`` = 0)
   :header-rows: 1
   :widths: 22 20 14 14 30

   * - ports
     - reference
     - input delay (ns)
     - output delay (ns)
     - notes
   * - ``adc_a_data[13:0]``
     - rising ``adc_a_dclk``
     - 0 to 250
     -
     - captured at the next rising edge, one period later
   * - ``adc_b_data[13:0]``
     - rising ``adc_b_dclk``
     - 0 to 250
     -
     - as port A
   * - ``spi_mosi``, ``spi_cs_n``
     - falling ``spi_sclk``
     - 0 to 18
     -
     - sampled at the next rising edge, and ``spi_cs_n`` also sets the start flag, whose recovery and removal are timed against the falling edge
   * - ``spi_miso``
     - rising ``spi_sclk``
     -
     - 0 to 20
     - launched on a rising edge and captured by the host at the next one
   * - ``irq``, ``alarm``
     - ``clk``
     -
     - untimed
     - levels that the host polls
   * - ``scan_in[3:0]``
     - rising ``clk``
     - 0 to 10
     -
     - two periods for setup, since only scan data pins are reached
   * - ``rst_n``
     - none
     -
     -
     - at most 8.68 ns from the pad to every register it reaches, no hold check
   * - ``adc_a_cnv``, ``adc_b_cnv``
     - generated clocks
     -
     -
     - clock outputs
   * - ``scan_out[3:0]``
     -
     -
     -
     - held at 0

.. list-table:: Mode shift (``test_mode`` = 1, ``clk`` at 40 ns)
   :header-rows: 1
   :widths: 36 20 14 14 16

   * - ports
     - reference
     - input delay (ns)
     - output delay (ns)
     - notes
   * - ``scan_in[3:0]``, ``scan_en``, ``rst_n``, ``adc_a_data[13:0]``, ``adc_b_data[13:0]``
     - rising ``clk``
     - 0 to 10
     -
     -
   * - ``spi_cs_n``, ``spi_mosi``
     - falling ``clk``
     - 0 to 10
     -
     - as the host in mode func
   * - every output
     - rising ``clk``
     -
     - 0 to 10
     -

The 10 pF board load lies within the delay tables of the output pads, but above the maximum capacitance and transition that their Liberty states (0.7 to 2.6 pF, 1.2 ns).
Sign-off takes the delays from the tables and waives those two limits on the nine output pads.

Test mode and scan
==================

``test_mode`` (pad 29) must be tied low in operation and is set to 1 for scan only.
With ``test_mode`` = 1 every register runs from ``clk``, the reset synchronizers are bypassed, the ``spi_cs_n`` set of the SPI start flag is held inactive and the clock gates are held open.
``scan_en`` (pad 30) selects shift when high and capture when low.
Each chain end reaches its ``scan_out`` pad through an AND gate with ``test_mode``, so the scan outputs stay at 0 in operation.

Every flip-flop is a scan flip-flop on one of four chains, 8,144 in all.
The chains shift at 25 MHz with the tester budgets of mode shift.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - chain
     - input (pad)
     - output (pad)
     - flip-flops
     - shift cycles
   * - 0
     - ``scan_in[0]`` (34)
     - ``scan_out[0]`` (63)
     - 2,036
     - 2,036
   * - 1
     - ``scan_in[1]`` (33)
     - ``scan_out[1]`` (64)
     - 2,036
     - 2,036
   * - 2
     - ``scan_in[2]`` (32)
     - ``scan_out[2]`` (65)
     - 2,036
     - 2,036
   * - 3
     - ``scan_in[3]`` (31)
     - ``scan_out[3]`` (66)
     - 2,036
     - 2,035

Chain 3 ends on the SPI start flag (``u_core.u_host_interface.u_spi_slave.start_done``), which is clocked on the falling edge.
It passes its bit on within the cycle it takes it, so chain 3 shifts one cycle fewer than it holds flip-flops.
The chain record, written when the chains are stitched (``6_scan_chains.tsv`` in the layout build folder), lists each chain from its input to its output with the clock edge of each flip-flop.
No chain ends on the first stage of a synchronizer.

Kept-out corner
===============

The northeast 300 x 300 um of the core, from (1,695.84, 1,695.84) to (1,995.84, 1,995.84), is kept clear for the process and temperature monitor of the next revision.
A placement blockage keeps the cells and the front-end fill out, routing obstructions keep Metal1 to Metal5 and their fill out, and the rows stop at its west side, so that no rail enters it.
Only the TopMetal1 and TopMetal2 supply straps, their vias and the top-metal fill cross it.
The wells and implants of the cells along its west side reach up to 0.24 um into it.
It faces the north pads 55 to 58 and the east pads 51 to 54, most of them supply pads.

Hand-off views
==============

``make views`` builds the hand-off views from the final layout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - view
     - contents
   * - GDS
     - the layout with the cells' own layouts, density fill and the seal ring
   * - LEF
     - abstract of the die with its pins and obstructions
   * - Liberty
     - timing model at the slow, typical and fast corners
   * - netlist
     - Verilog without physical cells, and with them (fillers, pad fillers and corners)
   * - SPEF
     - parasitics at each corner
   * - SDC
     - constraints of mode func and mode shift

``make views`` writes them into ``build/views`` (``VIEWS_DIR``), from the final database (``VIEWS_DATABASE``, by default ``build/flow/final/taranto_ocm.odb``) and the GDS beside it, and fails if any view is missing or empty, if the GDS has no seal ring, or if the die outline differs between the layout's DEF, the abstract, the GDS, sign-off's report and the pad table.
Each corner's Liberty model is written in a session that loads only that corner's libraries and extraction, and covers mode func.
The platform's extraction rules hold one nominal model, so the three SPEF files are the same extraction, and sign-off's own parasitics, nominal capacitance times 1.12 at the slow corner and 0.88 at the fast one, stay in its run folder.

.. list-table:: Files
   :header-rows: 1
   :widths: 50 50

   * - file
     - contents
   * - ``taranto_ocm.gds``
     - the filled GDS with the seal ring
   * - ``taranto_ocm.lef``
     - abstract of the die, from (0, 0) to (2,359, 2,359), the seal ring inside it
   * - ``taranto_ocm_slow_1p08V_125C.lib``, ``taranto_ocm_typ_1p20V_25C.lib``, ``taranto_ocm_fast_1p32V_m40C.lib``
     - timing models of mode func
   * - ``taranto_ocm.v``
     - the routed netlist with every cell
   * - ``taranto_ocm_logic.v``
     - the same without fill, decap, antenna diodes, pad fillers, corners and bond pads
   * - ``taranto_ocm_slow_1p08V_125C.spef`` and the typical and fast files
     - extracted parasitics
   * - ``taranto_ocm_func.sdc``, ``taranto_ocm_shift.sdc``
     - each mode's constraints as sign-off reads them, with ``environment.sdc`` in place of its ``source`` line and every clock propagated

The chain record is ``build/flow/6_scan_chains.tsv``.

Not signed off
==============

The items below are known to be open at hand-off.

* Scan test patterns. No ATPG patterns exist. Shift through each chain and one capture cycle of four pseudo-random patterns are simulated on the routed netlist (``make check-scan-shift``, ``make check-scan-capture``), with the 288 flops fed by the SRAMs left unknown.
* The I/O supply of the west and east edges, which reaches them through the ring rails alone, is not analysed for simultaneous switching or ESD.
* The SPEF views come from the platform's extraction, which counts the pin shapes of each port's pad cell and bond pad as wire: about 1.6 pF on each of the 50 port nets, where sign-off's extraction gives 0.24 pF on ``rst_n``. Timing on them reads misses on the paths from and to the ports that sign-off does not see (``runs/r16_bond_pads.rst``).
