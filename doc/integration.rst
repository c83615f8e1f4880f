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
At the workload the chip takes 38.7 mW, and the static drop of the core grid, fed at the 12 core supply pads, is 0.22% on VDD (2.6 mV) and 0.23% on VSS (2.8 mV), both from run r31 (release 1.2: 50.4 mW, 0.28% and 0.26%).
The west and east edges carry no I/O supply pad, so their 16 signal pads each take IOVDD and IOVSS through the ring rails from the north and south edges, as the next section quantifies.


I/O supply of the west and east pads
====================================

The west and east edges hold 16 signal pads each and no I/O supply pad, so their drivers and receivers take IOVDD and IOVSS through the rails of the pad ring from the five IOVDD and five IOVSS pads on the north and south edges.
The rails are the pad cells' own metal, joined by abutment through the fillers (``sg13g2_Filler200`` to ``sg13g2_Filler2000``) and the four ``sg13g2_Corner`` cells, and the layout adds no other IOVDD or IOVSS wiring.
The pad order is that of ``doc/pads.rst`` and is not changed by anything below.

``make io-supply`` computes the figures of this section from the final layout's DEF (``IO_DEF``), the kit's pad LEF, GDS and Liberty, and the sheet resistances in ``scripts/sheet_resistance.csv``, and writes them to ``build/io/io_supply.txt``.
It fails if an input is missing or not understood, if an edge of the ring has a gap or a cell that faces the core, or if a pad differs from the pad table.
``make io-supply-bad`` shows that a copy of the layout without IOVDD pad 60, a sheet resistance table without TopMetal2 and a missing Liberty file each fail.
All figures are from run r22.
Release 1.3 keeps the pad ring, and ``make io-supply`` on the layout of run r31 gives the same resistances and currents.
Pads 3 and 4 lie equally far from the west IOVSS supply pads (1,528 um each), and the script may name either as the farthest: r31 names pad 3, where the peak drop of ``adc_a_cnv`` on IOVSS reads 0.98 mV against 0.93 mV at pad 4.

Rails
-----

Each rail runs on Metal3, Metal4, Metal5, TopMetal1 and TopMetal2 in the bands below, given from the die-side edge of the pad cell.
Every pad cell joins the five metals with via arrays in each band, and the fillers and corners carry the bands without cuts, so the layers are taken in parallel between pad cells.
The TopMetal2 part of some bands is cut to 3.9 um stubs at both sides of a pad cell that uses TopMetal2 for its own supply: the IOVSS bands at 8.5 and 36 um in every IOVDD pad cell, and every IOVDD and IOVSS band in every VDD pad cell.
There the current runs on Metal3 to TopMetal1 alone, which the figures include.
A straight band counts as its length over its width in squares, and a band through a corner cell as its area over its width squared.

.. list-table:: Rail bands and resistance
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - rail
     - bands (um from the die-side edge)
     - per mm of edge, target at 27 C (mOhm)
     - per mm of edge, maximum at 125 C (mOhm)
     - per corner, target at 27 C / maximum at 125 C (mOhm)
   * - IOVDD
     - 66 to 91.5 and 93.5 to 119 (TopMetal2: 67.5 to 90 and 95 to 117.5)
     - 115.4
     - 194.2
     - 17.7 / 29.8
   * - IOVSS
     - 7 to 32.5, 34.5 to 60 and 126 to 134 (TopMetal2: 8.5 to 31, 36 to 58.5 and 127.5 to 132.5)
     - 101.7
     - 170.8
     - 21.8 / 36.5

The sheet resistances are those of the SG13G2 Process Specification Rev. 1.2, section 2.13 (Resistances, Line Width Deltas, Temperature Coefficients), measured at 27 C (section 1.2, Process Control).

.. list-table:: Sheet resistance
   :header-rows: 1
   :widths: 28 24 24 24

   * - layer
     - target (mOhm/sq)
     - maximum (mOhm/sq)
     - temperature coefficient (ppm/K)
   * - Metal3, Metal4, Metal5
     - 88
     - 103
     - 3,500
   * - TopMetal1
     - 18
     - 21
     - 3,700
   * - TopMetal2
     - 11
     - 14.5
     - 3,800

The farthest pad of an edge is the signal pad with the highest resistance to its nearest supply pad of that rail.
The one-sided figure is the rail along the ring from that supply pad alone.
The both-sided figure is the resistance seen at the pad with every supply pad of the rail held at its supply, which is how the ring feeds it.

.. list-table:: Resistance from the supply pads to the farthest pads
   :header-rows: 1
   :widths: 8 8 17 11 18 12 12 14

   * - edge
     - rail
     - farthest pad
     - nearest supply pad
     - path
     - one side, target at 27 C (mOhm)
     - one side, maximum at 125 C (mOhm)
     - both sides, maximum at 125 C (mOhm)
   * - west
     - IOVDD
     - 3 (``adc_a_data[0]``)
     - 60
     - 1,433 um and the northwest corner
     - 191
     - 319
     - 164
   * - west
     - IOVSS
     - 4 (``adc_a_data[1]``)
     - 20
     - 1,528 um and the southwest corner
     - 189
     - 315
     - 161
   * - east
     - IOVDD
     - 46 (``adc_b_data[4]``)
     - 56
     - 955 um and the northeast corner
     - 135
     - 226
     - 115
   * - east
     - IOVSS
     - 46 (``adc_b_data[4]``)
     - 55
     - 860 um and the northeast corner
     - 116
     - 193
     - 98

Currents and drops
------------------

The only drivers on the west and east edges are the convert clocks, ``adc_a_cnv`` on pad 1 and ``adc_b_cnv`` on pad 54, both ``sg13g2_IOPadOut16mA`` into 10 pF at 1.8 MHz.
Their average current is the load's charge per cycle plus the Liberty's internal energy on IOVDD, and it is the same on both rails, because the load's charge comes from IOVDD on the rising edge and returns through IOVSS on the falling edge.
Their peak is C dV/dt over the Liberty's 10 to 90% transition into 10 pF, which is 3.75 ns rising and 3.55 ns falling at the slow corner, 2.45 and 2.26 ns at the typical corner and 1.73 and 1.61 ns at the fast corner.
The Liberty gives the input pads (``sg13g2_IOPadIn``) no leakage on IOVDD at any corner and no input current at the pad, and the kit's documents give none either, so the inputs add no static current.

Drops take the maximum sheet resistance at the corner's temperature and the supply pads as ideal sources.
They are the rails' share alone: bond wires, package inductance and decoupling are not included.

.. list-table:: Currents and drops of the convert clock drivers (IOVDD / IOVSS)
   :header-rows: 1
   :widths: 16 10 10 12 13 12 14 13

   * - driver
     - corner
     - average per rail (uA)
     - peak (mA)
     - resistance at the driver, both sides (mOhm)
     - average drop (uV)
     - peak drop at the driver (mV)
     - peak drop at the farthest pad (mV)
   * - ``adc_a_cnv`` (1)
     - slow
     - 61.0
     - 6.40 / 6.77
     - 161 / 159
     - 9.8 / 9.7
     - 1.03 / 1.07
     - 0.93 / 0.93
   * - ``adc_a_cnv`` (1)
     - typical
     - 67.6
     - 10.79 / 11.66
     - 117 / 116
     - 7.9 / 7.8
     - 1.27 / 1.35
     - 1.14 / 1.17
   * - ``adc_a_cnv`` (1)
     - fast
     - 74.4
     - 16.64 / 17.85
     - 89 / 88
     - 6.6 / 6.5
     - 1.48 / 1.57
     - 1.33 / 1.36
   * - ``adc_b_cnv`` (54)
     - slow
     - 61.0
     - 6.40 / 6.77
     - 57 / 46
     - 3.5 / 2.8
     - 0.37 / 0.31
     - 0.22 / 0.18
   * - ``adc_b_cnv`` (54)
     - typical
     - 67.6
     - 10.79 / 11.66
     - 42 / 33
     - 2.8 / 2.3
     - 0.45 / 0.39
     - 0.27 / 0.23
   * - ``adc_b_cnv`` (54)
     - fast
     - 74.4
     - 16.64 / 17.85
     - 32 / 25
     - 2.4 / 1.9
     - 0.52 / 0.45
     - 0.31 / 0.27

The farthest pads are those of the resistance table, 3 and 4 on the west edge and 46 on the east edge.

Simultaneous switching
----------------------

Every output of the chip is an ``sg13g2_IOPadOut16mA``, whose Liberty drive is 16 mA, and the south edge has none.
Both convert clocks come from one frame counter and change on the same rising ``clk`` edge.
In mode func the scan outputs are held at 0, ``alarm`` and ``irq`` change on ``clk`` edges and ``spi_miso`` on rising ``spi_sclk`` edges.
In mode shift every output is launched by the rising ``clk`` edge, so all nine can switch together.
Each group below is taken as switching at once, and its drop is the highest on the ring with the maximum sheet resistance at the corner's temperature.

.. list-table:: Outputs that switch together (IOVDD / IOVSS)
   :header-rows: 1
   :widths: 14 20 12 8 9 15 11 11

   * - group
     - outputs (pads)
     - peak, C dV/dt at the fast corner (mA)
     - peak at 16 mA each (mA)
     - supply pads on the edge
     - nearest supply pads along the ring
     - drop, C dV/dt at the fast corner (mV)
     - drop, 16 mA each at 125 C (mV)
   * - west
     - ``adc_a_cnv`` (1)
     - 16.6 / 17.9
     - 16
     - 0 / 0
     - IOVDD 60 and 19, IOVSS 59 and 20
     - 1.48 / 1.57
     - 2.57 / 2.54
   * - east
     - ``adc_b_cnv`` (54)
     - 16.6 / 17.9
     - 16
     - 0 / 0
     - IOVDD 56 and 35, IOVSS 55 and 36
     - 0.52 / 0.45
     - 0.91 / 0.73
   * - north, mode shift
     - ``scan_out[3:0]``, ``alarm``, ``irq``, ``spi_miso`` (63 to 69)
     - 116.5 / 124.9
     - 112
     - 2 / 2
     - IOVDD 60 and 19, IOVSS 59 and 20
     - 5.80 / 6.61
     - 10.08 / 10.70
   * - north, mode func
     - ``alarm``, ``irq``, ``spi_miso`` (67 to 69)
     - 49.9 / 53.5
     - 48
     - 2 / 2
     - IOVDD 60 and 19, IOVSS 59 and 20
     - 3.21 / 3.50
     - 5.58 / 5.67
   * - whole die, mode shift
     - all nine outputs
     - 149.8 / 160.6
     - 144
     - 5 / 5
     -
     - 6.68 / 7.54
     - 11.61 / 12.22

The I/O supply pads of the north edge (55, 56, 59 and 60) stand east of the north outputs, so the rails carry most of the north group's current over 287 to 860 um of the north edge to IOVDD pad 60 and 382 to 955 um to IOVSS pad 59, and the rest comes round the northwest corner from pads 19 and 20.
The I/O library's drive strength simulation (SimOutDriveStrength, tables Sink current and Source current) gives ``sg13g2_IOPadOut16mA`` 16.0 mA at the nominal corner and up to 25.5 mA sourced and 24.5 mA sunk at its fast corner.
The drops scale with the current, so at those currents they are 1.6 times the 16 mA figures.

Supply pad and clamp spacing in the kit
---------------------------------------

In the kit's netlist of the pad cells the clamp between IOVDD and IOVSS, an RC-triggered NMOS, is in each IOVDD pad cell (``sg13g2_IOPadIOVdd``), and every signal pad has diodes to IOVDD and IOVSS.
A discharge on a west or east pad therefore reaches a clamp through the one-sided rail resistance of the table above.

The kit's documents give no rule or guidance on the spacing, number or placement of I/O supply pads or ESD clamps along a pad ring, nor a limit on the rail resistance between a pad and its clamp.
The SG13G2 Layout Rules Rev. 0.4, section 6.8 (ESD Protection Devices), only name the clamp devices and refer to separate ESD documents for the protection level, and those documents are not in the kit.
Section 7.2 (Latch-up Guidelines) of the same rules asks for guard rings around output buffers and limits the distance to substrate and well ties, and says nothing about pads.
The SG13G2 Process Specification Rev. 1.2 and the I/O library's README and simulation pages say nothing on either subject.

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

Each synchronizer clears both of its flops as its reset input falls, and the control registers and valid flags of its domain are cleared by the same assertion.
The data registers behind them are not reset.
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
The budgets below are those of ``constraints/func.sdc`` and ``constraints/shift.sdc``, with the board model and margins of ``constraints/environment.sdc``, and sign-off run r31 meets them in both modes at the three corners.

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

Scan test
=========

Every flip-flop of Taranto-OCM is a scan flip-flop (``sg13g2_sdfrbpq_1`` or ``_2``) on one of four chains, 8,148 in all.
``test_mode`` puts every register on ``clk``, bypasses the reset synchronizers and opens the 12 clock gates of release 1.2, and ``scan_en`` then selects between shift and capture and opens the 43 gates added for power while it is 1.
The figures below are those of run r31, traced from its routed netlist.

Shift and capture
-----------------

.. list-table:: Test pins
   :header-rows: 1
   :widths: 20 10 20 20 30

   * - pin
     - pad
     - shift
     - capture
     - notes
   * - ``test_mode``
     - 29
     - 1
     - 1
     - 0 in operation
   * - ``scan_en``
     - 30
     - 1
     - 0
     - reaches every scan enable through a tree of 1,788 buffers
   * - ``rst_n``
     - 28
     - 1
     - 1
     - 0 clears the 5,033 flops that have a reset, the other 3,115 have none
   * - ``clk``
     - 27
     - pulsed
     - pulsed
     - 25 MHz, a 40 ns period
   * - ``scan_in[3:0]``
     - 31 to 34
     - chain data
     -
     -
   * - ``scan_out[3:0]``
     - 63 to 66
     - chain data
     -
     - 0 while ``test_mode`` is 0

The shift clock is ``clk`` at 25 MHz, the period of mode shift.
Its rising edge shifts every chain. As the budgets of mode shift require, the tester changes the inputs 0 to 10 ns after that edge and strobes the outputs within the last 10 ns before the next one.
With ``test_mode`` = 1 all 8,148 flops are clocked from ``clk``, 8,147 on its rising edge and the SPI start flag on its falling edge.
The test enable of the 12 clock gates of release 1.2 comes from one gate and is 1 whenever ``test_mode`` or ``scan_en`` is 1, so those gates stay open in shift and in capture.
The 43 gates added for power take ``scan_en`` alone, so they are open in shift and work on their functional enables in capture, where a register behind a closed gate holds its value.

Chains
------

Each chain runs from its ``scan_in`` pad through the chain's flops to an ``sg13g2_and2_1`` with ``test_mode``, which drives its ``scan_out`` pad.
Repair has put inverter pairs into some scan data paths, so each chain holds an even number of inverting elements (table) and none inverts its data.
Chain 3 ends on the SPI start flag (``u_core.u_host_interface.u_spi_slave.start_done``), which takes its predecessor's bit on the falling edge and passes it on within the same cycle, so the chain shifts one cycle fewer than it holds flops.

.. list-table:: Chain 0
   :widths: 30 70

   * - scan input
     - ``scan_in[0]``, pad 34
   * - scan output
     - ``scan_out[0]``, pad 63
   * - length
     - 2,037 flops, 2,037 shift cycles
   * - first flop
     - ``u_core.u_lane_b.word_q[15][7]$_DFF_PP0_``
   * - last flop
     - ``u_core.u_id_decoder.sram_addr[7]$_DFF_PP0_``
   * - output gate
     - ``scan_out_gate_0`` (``sg13g2_and2_1``)
   * - inversions
     - 20

.. list-table:: Chain 1
   :widths: 30 70

   * - scan input
     - ``scan_in[1]``, pad 33
   * - scan output
     - ``scan_out[1]``, pad 64
   * - length
     - 2,037 flops, 2,037 shift cycles
   * - first flop
     - ``u_core.u_lane_a.word_q[9][8]$_DFF_PP0_``
   * - last flop
     - ``u_core.u_id_decoder.bad$_DFF_PP0_``
   * - output gate
     - ``scan_out_gate_1`` (``sg13g2_and2_1``)
   * - inversions
     - 16

.. list-table:: Chain 2
   :widths: 30 70

   * - scan input
     - ``scan_in[2]``, pad 32
   * - scan output
     - ``scan_out[2]``, pad 65
   * - length
     - 2,037 flops, 2,037 shift cycles
   * - first flop
     - ``u_core.u_lane_a.word_q[12][8]$_DFF_PP0_``
   * - last flop
     - ``u_core.u_id_decoder.frame_shift[15]$_DFF_PP0_``
   * - output gate
     - ``scan_out_gate_2`` (``sg13g2_and2_1``)
   * - inversions
     - 4

.. list-table:: Chain 3
   :widths: 30 70

   * - scan input
     - ``scan_in[3]``, pad 31
   * - scan output
     - ``scan_out[3]``, pad 66
   * - length
     - 2,037 flops, 2,036 shift cycles
   * - first flop
     - ``u_core.u_lane_a.read_data[3]$_DFF_PP0_``
   * - last flop
     - ``u_core.u_host_interface.u_spi_slave.start_done$_DFF_NN0_``, on the falling edge
   * - output gate
     - ``scan_out_gate_3`` (``sg13g2_and2_1``)
   * - inversions
     - 8

``make views`` writes the chain description, ``taranto_ocm_scan_chains.txt``, beside the other views.
It gives the settings above and, for each chain, its pins, pads, gate and every flop in order from the scan input, with its cell and clock edge.
The description is traced from the hand-off netlist itself, from each ``scan_in`` pin through its pad cell and each flop's scan data input and output to the gate and the ``scan_out`` pin.
The trace must agree flop by flop and edge by edge with the chain record written when the chains were stitched, or no file is written.

Flush test
----------

``taranto_ocm_flush.stil`` (IEEE 1450-1999) is the chain integrity test.
It shifts a repeating 0011 through all four chains at once.

.. list-table:: Tester cycle
   :header-rows: 1
   :widths: 30 20 50

   * - event
     - time (ns)
     - waveform
   * - ``clk`` rises
     - 0
     - ``P``, and ``0`` holds it low
   * - inputs change
     - 5
     - ``0`` and ``1``
   * - ``clk`` falls
     - 20
     - ``P``
   * - outputs strobed
     - 35
     - ``L``, ``H``, or ``X`` for no compare

Cycle 0 sets ``test_mode``, ``scan_en``, ``rst_n`` and ``spi_cs_n`` to 1 and every other input to 0, with ``clk`` low, and gives the first pattern bit.
Cycles 1 to 4,074 pulse ``clk`` and carry the pattern on to every scan input, twice the longest chain.
``scan_out[n]`` in cycle k shows the bit driven on ``scan_in[n]`` in cycle k - s, where s is the chain's shift count, and is expected as ``X`` while the chain fills.
The file holds 4,075 cycles and 8,153 compared bits, from cycle 2,037 on for chains 0 to 2 and from cycle 2,036 for chain 3.
Its ScanStructures block names each chain's scan input, scan output, length, scan enable and clock, and the reader checks each length against the cycle in which that chain's output is first strobed.
The flops start in an unknown state, because the test applies no reset.

``make check-scan-stil`` writes the three files again from the routed netlist (``SCAN_NETLIST``, by default the final one) and the chain record (``SCAN_CHAINS``), and applies the STIL file at the chip pins of that netlist in the simulator.
A reader turns the file's vectors and waveforms into cycles for the testbench, and stops on any construct that it does not read, so that what is simulated is what is handed over.
The testbench compares every strobed bit in its cycle and passes only when all agree and their number is the one that the file holds.
It takes about 15 s, and run r31 gives::

   STIL FLUSH PASS: 8153 strobed bits in 4075 cycles of 40.0 ns agree, as many as the file holds

``make check-scan-stil-bad`` turns over the expected bit of ``scan_out[2]`` in cycle 3,001, which must fail at that bit alone, and trades two flops between chains 0 and 2 in a copy of the chain record, which the trace must reject by name::

   MISMATCH cycle 3001 pin scan_out[2]: expected H, seen 0
   STIL FLUSH FAIL: 1 of 8153 strobed bits differ, 8153 compared where the file holds 8153
   chain 0 position 700: the record lists u_core.u_acquisition.first_seed[3]$_DFFE_PP0P_, the netlist traces u_core.u_front_end_b.tone_offset_sampled[8]$_DFFE_PP0P_
   chain 2 position 1300: the record lists u_core.u_front_end_b.tone_offset_sampled[8]$_DFFE_PP0P_, the netlist traces u_core.u_acquisition.first_seed[3]$_DFFE_PP0P_

ATPG starting figures
---------------------

No ATPG patterns exist, because no ATPG tool is installed.
The figures below, written to ``taranto_ocm_atpg_start.txt`` with the views, are counted from the routed netlist of run r31 for the tool that will make them.

.. list-table:: Run r31
   :header-rows: 1
   :widths: 70 30

   * - figure
     - value
   * - flip-flops
     - 8,148
   * - on the four chains
     - 8,148
   * - not on a chain
     - 0
   * - on the falling edge of ``clk`` in test mode
     - 1
   * - reset by ``rst_n`` in test mode
     - 5,033
   * - without reset
     - 3,115
   * - latches
     - 0
   * - clock gates, open in test mode / open only while ``scan_en`` is 1
     - 12 / 43
   * - flops behind a clock gate
     - 5,362
   * - flops behind a clock multiplexer
     - 125
   * - flops whose D input cone reaches an SRAM output
     - 288
   * - SRAM input nets that are not constant
     - 383
   * - logic cells seen only by SRAM inputs
     - 710 of 34,652

The SRAM outputs are not controlled in capture, so the 288 flops that load an SRAM output capture an unknown value.
Each of them takes the output straight from the SRAM pin with no gate between, and no SRAM output reaches any other flop, pin or gate.
These are the same 288 flops that the capture simulation of runs r31 and r32 (``make check-scan-capture``) leaves unknown.
The snapshot ports' read words and the ID decoder's read data sit behind gates, and they capture the unknown SRAM output only in a pattern whose shifted state opens their gate.

.. list-table:: SRAM outputs in capture
   :header-rows: 1
   :widths: 34 34 16 16

   * - SRAM
     - cell
     - outputs used
     - flops
   * - ``u_core.u_context_a0.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 32 of 64
     - 32
   * - ``u_core.u_context_a1.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 32 of 64
     - 32
   * - ``u_core.u_context_b0.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 32 of 64
     - 32
   * - ``u_core.u_context_b1.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 32 of 64
     - 32
   * - ``u_core.u_results.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 32 of 32
     - 32
   * - ``u_core.u_snapshot_a.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 64 of 64
     - 64
   * - ``u_core.u_snapshot_b.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 64 of 64
     - 64

There is no SRAM bypass.
No gate after an SRAM output is steered by ``test_mode`` in the netlist. In the RTL ``test_mode`` is read only by the clock multiplexers, the reset synchronizers, the clock gates' test enable and the SPI start flag, and no SRAM wrapper has a test input.
The 710 logic cells that drive only SRAM addresses, data and controls are therefore not observed in capture, and their faults count against the coverage.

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
     - parasitics at each corner, at the RC that sign-off times that corner with
   * - SDC
     - constraints of mode func and mode shift
   * - scan
     - chain description, flush test in STIL and the ATPG starting figures (Scan test)

``make views`` writes them into ``build/views`` (``VIEWS_DIR``), from the final database (``VIEWS_DATABASE``, by default ``build/flow/final/taranto_ocm.odb``) and the GDS beside it, and fails if any view is missing or empty, if the GDS has no seal ring, or if the die outline differs between the layout's DEF, the abstract, the GDS, sign-off's report and the pad table.
Each corner's Liberty model is written in a session that loads only that corner's libraries and extraction, and covers mode func.

Parasitics
----------

Each SPEF is one extraction of the routed wires with the kit's OpenRCX rules, the same rules that sign-off extracts with.
Sign-off times the slow corner at maximum RC and the fast corner at minimum RC, which it takes as the nominal extraction with every capacitance scaled by 1.12 and 0.88 and the resistance unchanged.
The views do the same in the extraction itself: each corner's session extracts with a copy of the rules whose coupling and ground capacitance columns are scaled by the corner's factor, so the slow file holds 1.12 times the nominal capacitance and the fast file 0.88 times.
The cut layers take the technology LEF's resistances (20 ohm a cut from Via1 to Via4), as in sign-off.

Only nets with routed wire are written.
The 50 port nets have none: each joins its port, its pad cell's pad pin and its bond pad by the overlap of their pin shapes, and the pad cell's Liberty holds the capacitance of the pad (0.19 to 0.24 pF on an input pad).
Sign-off's extraction writes no parasitics for them either, so a timer takes the pin capacitance and the board load of the constraints on those nets (0.244 pF on each input's net and 10 pF on each output's at the slow corner, in both).
The bond pad's own plate, a 70 um square stack from Metal1 to TopMetal2, is counted by neither, since the kit gives it no model.
The 136 nets with one pin have no wire and are left out as well.

``make views`` then times the chip on the views alone, in a session for each corner that reads that corner's Liberty files, ``taranto_ocm_logic.v``, the corner's SPEF and each mode's SDC, and fails where a worst setup or hold slack of either mode at any corner differs from sign-off's figure by more than 2% of the mode's period (0.174 ns in func, 0.8 ns in shift).
Sign-off's figures are read from its report of the same layout, which must list the DEF with the same checksum.
On the layout of run r31 the twelve slacks agree within 0.034 ns (func setup at the slow corner, where the views read 0.519 ns and sign-off 0.553 ns); on release 1.2's layout they agreed within 0.059 ns (run r23).
``make views-bad`` shows the check failing on release 1.1's extraction at the slow corner (func setup 0.499 ns against 0.748 ns) and on a sign-off report that lists another DEF.
The nominal SPEF at the slow corner is not a bad input for it: its func setup of 0.787 ns lies 0.039 ns from sign-off's, inside the 2%.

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
   * - ``taranto_ocm_slow_1p08V_125C.spef``, ``taranto_ocm_typ_1p20V_25C.spef``, ``taranto_ocm_fast_1p32V_m40C.spef``
     - extracted parasitics at maximum, nominal and minimum RC
   * - ``taranto_ocm_func.sdc``, ``taranto_ocm_shift.sdc``
     - each mode's constraints as sign-off reads them, with ``environment.sdc`` in place of its ``source`` line and every clock propagated
   * - ``taranto_ocm_scan_chains.txt``
     - the chain description, every flop in order
   * - ``taranto_ocm_flush.stil``
     - the chain flush test (IEEE 1450-1999)
   * - ``taranto_ocm_atpg_start.txt``
     - the figures of ATPG starting figures, counted from the routed netlist

The chain record is ``build/flow/6_scan_chains.tsv``.

Revision 1
==========

Revision 1 is made as a functional ECO on the routed database of release 1.3.
It adds a lock-loss interrupt and a register that names the lost channel, and reads ``0x0C4D0101`` in ID (interface, Registers and Lock loss).
The pins, pad ring, bond pads, outline, floorplan, power grid and every cell position of release 1.3 are unchanged, and the pad table and bonding diagram of ``doc/pads.rst`` hold for it as they are (``make eco-checks`` compares them).

Interrupt service
-----------------

``irq`` is a level, as before, and now also rises for IRQ_STATUS.lock_lost when bit 3 of IRQ_ENABLE is set.
Firmware that serves it writes 1 to bit 3 first and reads LOCK_LOST after it, so that a loss between the two accesses is counted by the read.
LOCK_LOST gives the first lost channel and the number of losses since its last read, up to 255, and a read clears it.
With a count above 1 the firmware reads the status words of its tracking channels, which show their present lock state.
Firmware written for revision 0 sees no change while it leaves bit 3 of IRQ_ENABLE at 0, and can tell the revisions apart by ID bits 7:0.

Layout
------

The netlist update of the layout tool took the revision 1 netlist into the routed database: 123 new gates and 21 new flip-flops, 6 cells of release 1.3 removed, and 27 pins of cells that stay reconnected.
The new flip-flops are scan flip-flops on the four chains, which now hold 2,042, 2,043, 2,042 and 2,042 flip-flops (8,169 in all), and join the clock trees at leaves with room or at six new leaf buffers.
Repair added 36 buffers for the new loads and 64 hold buffers and delay cells, most of them on the new scan links (250 cells in all).
No cell of release 1.3 moved or changed size.
The figures of the ECO layout are in the README and in ``runs/r33_revision1_eco.rst``.

The hand-off views of revision 1 are built by ``make eco-views`` into ``build/eco/views`` from the ECO's final database, with its chain description, STIL flush test and ScanStructures lengths, and are timed against sign-off's report of the ECO layout as described under Hand-off views.

Tape-out base
=============

The tape-out base is revision 1 with decoupling cells and spare cells in the sites that held filler, and is the database that goes to the mask set (release 1.5).
It reads ``0x0C4D0101`` in ID and changes no function, pin, pad, outline, floorplan, grid or cell position of revision 1, and the pad table and bonding diagram of ``doc/pads.rst`` hold for it as they are (``make base-checks`` compares them).
The only change to a cell of revision 1 is a connection: the clock leaf ``eco_leaf_3`` takes its clock from ``clknet_11_41__f__00463_`` instead of ``clknet_11_39__f__00463_`` (specification, Tape-out base).
The hand-off views of the base are built by ``make base-views`` into ``build/base/views`` from the base's final database.

Decoupling
----------

The base holds 59,286 ``sg13g2_decap_8`` and 6,611 ``sg13g2_decap_4`` cells between the core rails, 2,149 pF at the slow corner and 2,221 pF at the typical corner, in every gap of four sites or more that held filler and lies apart from the spares (run r37).
Against the 235.1 pF that the chip switches in each cycle at the workload (38.99 mW at 1.2 V and 115.2 MHz, pads and SRAMs included), that is a ratio of 9.14.
The figures by region are those of ``make base-report``.

.. list-table:: Decap by region, run r37
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - switched (pF)
     - decap, slow corner (pF)
     - ratio
   * - rows within 30 um of an SRAM
     - 33.2
     - 266.2
     - 8.01
   * - within 20 um of a register behind a clock gate
     - 101.7
     - 925.5
     - 9.10
   * - correlator row and acquisition engine, the rest of it
     - 2.9
     - 23.9
     - 8.14
   * - rest of the core
     - 58.0
     - 933.8
     - 16.09
   * - whole chip, SRAMs and pads included
     - 235.1
     - 2,149.3
     - 9.14

Decap is a plain capacitor between VDD and VSS with no signal pin, so it needs no connection at the chip level.
Its leakage adds 0.05 mW at the typical corner.

Spare cells
-----------

The base holds 429 spare cells in 33 islands of 13, each cell within 150 um of its island's centre, and 132 ``sg13g2_tielo`` cells that tie their inputs.
An island holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, and one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``, ``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1``.
A spare is named ``spare_I_KIND_K``, its tie cell ``spare_I_tie_K`` on the net ``spare_I_low_K``, and the island's gated clock ``spare_I_clock``.
Every spare and tie cell is marked dont_touch in the database, which a DEF does not carry, so a later flow must mark them again by name.
Every input of a spare is tied low, and every output is open but the clock gate's, which clocks the island's flop.
The clock gate's clock pin is on the leaf named below, a leaf of the core clock's trees that clocks registers alone, and its enable is tied low, so the flop is held in reset and receives no edge.
The spare flops are on no scan chain.

.. list-table:: Spare islands (um), run r37
   :header-rows: 1
   :widths: 8 30 16 24 22

   * - island
     - unit
     - centre
     - cells, x and y
     - clock leaf of the gate
   * - 00
     - correlators and acquisition
     - 587, 1171
     - 586 to 606, 1157 to 1206
     - ``clknet_leaf_115__00524_``
   * - 01
     - correlators and acquisition
     - 1536, 1177
     - 1502 to 1539, 1160 to 1191
     - ``clknet_leaf_37__00458_``
   * - 02
     - correlators and acquisition
     - 1739, 1177
     - 1726 to 1777, 1168 to 1191
     - ``clknet_leaf_57__00524_``
   * - 03
     - correlators and acquisition
     - 1353, 1179
     - 1339 to 1403, 1160 to 1206
     - ``clknet_leaf_5__00524_``
   * - 04
     - correlators and acquisition
     - 1922, 1183
     - 1898 to 1934, 1168 to 1191
     - ``clknet_leaf_87__00524_``
   * - 05
     - correlators and acquisition
     - 921, 1183
     - 902 to 931, 1164 to 1202
     - ``clknet_leaf_173__00524_``
   * - 06
     - correlators and acquisition
     - 768, 1188
     - 736 to 788, 1164 to 1194
     - ``clknet_leaf_140__00524_``
   * - 07
     - correlators and acquisition
     - 411, 1190
     - 400 to 438, 1176 to 1251
     - ``clknet_leaf_0__00537_``
   * - 08
     - correlators and acquisition
     - 1055, 1196
     - 989 to 1068, 1168 to 1217
     - ``clknet_leaf_182__00524_``
   * - 09
     - correlators and acquisition
     - 1191, 1275
     - 1170 to 1275, 1263 to 1293
     - ``clknet_leaf_218__00463_``
   * - 10
     - correlators and acquisition
     - 1404, 1346
     - 1387 to 1420, 1327 to 1361
     - ``clknet_leaf_77__00543_``
   * - 11
     - correlators and acquisition
     - 1885, 1350
     - 1875 to 1909, 1331 to 1365
     - ``clknet_leaf_125__00543_``
   * - 12
     - correlators and acquisition
     - 882, 1352
     - 857 to 898, 1342 to 1372
     - ``clknet_leaf_46__00543_``
   * - 13
     - correlators and acquisition
     - 1646, 1352
     - 1628 to 1664, 1342 to 1368
     - ``clknet_leaf_105__00543_``
   * - 14
     - correlators and acquisition
     - 481, 1371
     - 470 to 501, 1357 to 1387
     - ``clknet_leaf_12__00543_``
   * - 15
     - correlators and acquisition
     - 684, 1384
     - 662 to 695, 1368 to 1418
     - ``clknet_leaf_130__00524_``
   * - 16
     - correlators and acquisition
     - 1053, 1465
     - 1016 to 1068, 1448 to 1603
     - ``clknet_leaf_5__00517_``
   * - 17
     - correlators and acquisition
     - 790, 1638
     - 781 to 809, 1622 to 1678
     - ``clknet_leaf_2__00538_``
   * - 18
     - register file and loop unit
     - 1185, 879
     - 1164 to 1293, 843 to 911
     - ``clknet_leaf_11__00464_``
   * - 19
     - register file and loop unit
     - 1497, 1008
     - 1486 to 1513, 968 to 1021
     - ``clknet_leaf_9__00467_``
   * - 20
     - register file and loop unit
     - 1574, 1398
     - 1533 to 1589, 1387 to 1402
     - ``clknet_leaf_51__00524_``
   * - 21
     - register file and loop unit
     - 1146, 1673
     - 1126 to 1176, 1659 to 1701
     - ``clknet_leaf_9__00458_``
   * - 22
     - tracking lane A
     - 1165, 703
     - 1139 to 1193, 669 to 726
     - ``clknet_leaf_2__00478_``
   * - 23
     - tracking lane A
     - 794, 821
     - 717 to 826, 809 to 828
     - ``clknet_leaf_1__00475_``
   * - 24
     - tracking lane A
     - 1005, 1730
     - 992 to 1030, 1724 to 1765
     - ``clknet_leaf_4__00544_``
   * - 25
     - tracking lane B
     - 1426, 606
     - 1413 to 1439, 593 to 616
     - ``clknet_leaf_300__00463_``
   * - 26
     - tracking lane B
     - 1431, 923
     - 1402 to 1448, 911 to 941
     - ``clknet_leaf_106__00463_``
   * - 27
     - tracking lane B
     - 1113, 1699
     - 1095 to 1138, 1682 to 1761
     - ``clknet_leaf_8__00458_``
   * - 28
     - front end A
     - 625, 1582
     - 601 to 647, 1561 to 1610
     - ``clknet_leaf_3__00468_``
   * - 29
     - front end A
     - 448, 1610
     - 401 to 463, 1557 to 1625
     - ``clknet_leaf_9__00474_``
   * - 30
     - front end B
     - 1747, 943
     - 1717 to 1779, 915 to 983
     - ``clknet_leaf_145__00463_``
   * - 31
     - front end B
     - 1905, 959
     - 1891 to 1920, 945 to 1002
     - ``clknet_leaf_17__00477_``
   * - 32
     - ID decoder
     - 1284, 1833
     - 1270 to 1355, 1818 to 1841
     - ``clknet_leaf_180__00463_``

Metal-only changes
------------------

A later revision of the base changes Metal1 to Metal5 and Via1 to Via4 only, and keeps every base layer (the wells, implants, Activ, thick gate oxide, GatPoly and Cont) and the top metals with their vias, which carry only the grid and the pad ring.
Revision 2 (below) is the first such change, and the procedure here is the one that it followed.

* The nets that a change joins are found by their function in the base's routed netlist, since synthesis and revision 1's ECO named them (``_22268_``, ``eco_net7596``). ``scripts/rev2_change.py`` simulates the fan-in of the registers concerned on random states with the cells' Liberty functions and compares each net with the RTL's decode.
* The island is the one nearest the cells that the change joins whose spares of each kind are free, with every input on a tie net and every output open. A used spare keeps its name, so a later search must go by its connections.
* The base's database marks every spare dont_touch. The stage releases a spare before it connects it, and the finish marks every spare again, used ones included.
* A spare's input leaves its tie net for the new net. An input of a cell of the base that must read 0 joins a tie net of the island with room (``eco7862/B`` in revision 2).
* A used flop's ``RESET_B`` joins the reset tree of a register of its own group, found from that register's ``RESET_B``. The tree from the ``rst_n`` pad alone serves the SPI domain: the first trial of revision 2 joined it, and sign-off's equivalence check failed on the flop's reset.
* Its ``SCE`` joins the ``scan_en`` tree and its ``SCD`` the nearest direct link of a chain, and the chain record, the scan hand-off and the STIL flush test are written again for the new length.
* Its clock stays on the island's gate, whose enable then comes from the fix, where that gate is on a tree that runs whenever the flop must load. The gates of 28 islands sit on leaves behind a unit's own clock gate, and islands 09, 25, 26, 30 and 32 are on the free-running tree of ``clk``. Otherwise the flop joins a leaf with room of the clock that its function needs (revision 2: the settings clock), the spare gate stays a spare with an open output, and both go under ``except`` of the clock tree in the frozen table. The final stage reports such a gate as clocking no register.
* A net of the base that only gains pins keeps its wires and gains a branch. The incremental global route drops those wires from the database, so the stage puts them back from the base's DEF ahead of the routing session. A net that loses a pin is routed again whole, since its wires would run onto a pin of another net.
* The changed nets are routed in a session of their own with every other net held as fixed shapes. Around an island Metal2 and Metal3 are full, so branches and new nets run mostly on Metal4 and Metal5.
* Where a new term is exclusive of the terms that a next state already has, an ``sg13g2_xor2_1`` adds it, and an ``sg13g2_nand2_1`` with joined inputs serves as an inverter, which saves the island's two ``sg13g2_inv_1``.
* A ``_1`` gate of an island serves logic within about 100 um at 115.2 MHz (0.25 to 0.5 ns into 40 fF at the slow corner), and the island's ``sg13g2_buf_2`` drives a longer leg that starts at the island. A leg that starts at a far driver stays on that driver.
* Half of the logic cells of the units (16,638 of 33,389) stand more than 100 um from the nearest island of their own unit, so a fix there takes the buffer, a spare of a neighbouring island or a path with more slack (``make base-report``, part 4).
* The GDS is made with the shared recipe. The fill recipe keeps Activ and GatPoly fill 1.1 um off every via, so a via outside the cell rows would change a base mask. The mask list (below) compares every layer with the base's GDS and must pass before sign-off.
* The sign-off configuration of such a revision keeps ``base_layers`` and the top metals and their vias in its frozen table, with no cell added, removed, moved or resized.

Revision 2
==========

Revision 2 is a metal-only change of the tape-out base, made with nine spares of island 17 (specification, Revision 2).
It shipped in release 1.6, and revision 3 (below) is made on its final database.
Its database is ``build/rev2/flow/final/taranto_ocm.odb``, made by ``make rev2-final`` from the base's final database, and it is signed off with ``signoff/taranto_ocm_rev2.toml``.

Spares used and left
--------------------

.. list-table:: Spares of revision 2
   :header-rows: 1
   :widths: 22 30 48

   * - spare
     - function
     - new connections
   * - ``spare_17_flop_0``
     - ``control[5]`` (loss_alarm)
     - CLK ``clknet_leaf_0__00479_``, RESET_B ``net1933``, SCE ``net6284``, SCD from ``result1_pos[4]``, D from the mux, Q to ``result0_pos[4]/SCD``
   * - ``spare_17_mux2_0``
     - its next state
     - A0 ``control[5]``, A1 ``net881``, S ``_22268_``
   * - ``spare_17_a21oi_0``, ``spare_17_inv_0``
     - ``alarm``'s next state
     - ``control[5]``, ``irq_status[3]``, ``_26660_``, to ``alarm/D``
   * - ``spare_17_inv_1``, ``spare_17_nor2_0``, ``spare_17_xor2_0``
     - ``read_data[5]``'s next state
     - ``control[5]``, ``_25028_``, ``_25141_``, to ``read_data[5]/D``
   * - ``spare_17_nor2_1``, ``spare_17_nand2_0``
     - ``read_data[1]``'s next state
     - ``_25067_``, ``eco_net7596``, to ``read_data[1]/D``

``eco7862/B`` (bit 0 of the ID read) is tied low by ``spare_17_tie_1`` on ``spare_17_low_1``.
Island 17 keeps its clock gate (on ``clknet_leaf_2__00538_``, enable tied low, output open), ``spare_17_o21ai_0``, ``spare_17_buf_0`` and ``spare_17_nand2_1``, with its four tie cells.
Every other island keeps all 13 of its spares, so 420 spares remain: 32 flops, 33 clock gates, 32 ``sg13g2_mux2_1``, 32 ``sg13g2_xor2_1``, 32 ``sg13g2_a21oi_1``, 33 ``sg13g2_o21ai_1``, 33 ``sg13g2_buf_2``, 65 ``sg13g2_nand2_1``, 64 ``sg13g2_nor2_1`` and 64 ``sg13g2_inv_1``.
``make rev2-report`` lists them by island from the layout.

Mask list
---------

Revision 2's GDS differs from the base's on Metal2 to Metal5 and Via1 to Via4 alone (``make rev2-mask-list``, the GDS of runs r40 and r41, fill included).
Its mask set is the base's with new masks of those eight layers, and Metal1, every base layer and both top metals with their vias come from the base unchanged.

.. list-table:: Masks of revision 2 that differ from the base's
   :header-rows: 1
   :widths: 30 20 25

   * - mask
     - GDS layers
     - difference (um2)
   * - Via1, Via2, Via3, Via4
     - 19/0, 29/0, 49/0, 66/0
     - 1.3, 2.8, 2.2, 2.3
   * - Metal2
     - 10/0, fill 10/22
     - 37.5, fill 84.6
   * - Metal3
     - 30/0, fill 30/22
     - 38.4, fill 70.8
   * - Metal4
     - 50/0, fill 50/22
     - 244.2, fill 1,838.2
   * - Metal5
     - 67/0, fill 67/22
     - 109.6, fill 1,650.8

The hand-off views of revision 2 are written from its database by ``make rev2-checks`` into ``build/rev2/views``, each corner's timing view in a session of its own, and their slacks lie within 2% of the period of sign-off's.

Revision 3
==========

Revision 3 is a metal-only change of revision 2, made with five spares of island 28 and one input of revision 1's ECO returned to its net (specification, Revision 3).
Its database is ``build/rev3/flow/final/taranto_ocm.odb``, made by ``make rev3-final`` from revision 2's final database, and it is signed off with ``signoff/taranto_ocm_rev3.toml``.
It is the revision that ships.

.. list-table:: Spares of revision 3
   :header-rows: 1
   :widths: 22 30 48

   * - spare
     - function
     - new connections
   * - ``spare_28_inv_0``, ``spare_28_a21oi_0``
     - slot 0's clear, held off after a write of slot 0
     - ``result0_read``, ``code_done_pulse``, ``result_slot``, to ``_52735_/A1``
   * - ``spare_28_inv_1``, ``spare_28_o21ai_0``, ``spare_28_nand2_0``
     - slot 1's valid bit kept unless cleared, with the same hold-off
     - ``code_done_pulse``, ``result_slot``, ``result1_read``, ``result1_pos[31]``, to ``_52736_/B``

``eco7862/B`` takes ``eco_net7596`` again, and ``spare_17_low_1`` keeps ``spare_17_buf_0/A`` alone.
Island 28 keeps its flop and clock gate, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``, one ``sg13g2_nand2_1`` and both ``sg13g2_nor2_1``.
415 spares remain: 32 flops, 33 clock gates, 32 ``sg13g2_mux2_1``, 32 ``sg13g2_xor2_1``, 31 ``sg13g2_a21oi_1``, 32 ``sg13g2_o21ai_1``, 33 ``sg13g2_buf_2``, 64 ``sg13g2_nand2_1``, 64 ``sg13g2_nor2_1`` and 62 ``sg13g2_inv_1``.
``make rev3-report`` lists them by island from the layout.

Revision 3's GDS differs from revision 2's on Metal2 to Metal5 and Via1 to Via4 alone, and so does it from the base's (``make rev3-mask-list``, fill included).
Its mask set is revision 2's with new masks of those eight layers, and Metal1, every base layer and both top metals with their vias come from the base unchanged.

.. list-table:: Masks of revision 3 that differ from revision 2's
   :header-rows: 1
   :widths: 30 20 25

   * - mask
     - GDS layers
     - difference (um2)
   * - Via1, Via2, Via3, Via4
     - 19/0, 29/0, 49/0, 66/0
     - 0.5, 1.3, 1.2, 1.1
   * - Metal2
     - 10/0, fill 10/22
     - 17.0, fill 24.7
   * - Metal3
     - 30/0, fill 30/22
     - 16.9, fill 27.3
   * - Metal4
     - 50/0, fill 50/22
     - 34.8, fill 327.3
   * - Metal5
     - 67/0, fill 67/22
     - 348.5, fill 1,701.8

The hand-off views of revision 3 are written from its database by ``make rev3-checks`` into ``build/rev3/views``, and their slacks lie within 0.037 ns of sign-off's (run r43).

Not signed off
==============

The items below are known to be open at hand-off.

* Scan test patterns. No ATPG patterns exist, because no ATPG tool is installed. The flush test and shift through each chain, and one capture cycle of four pseudo-random patterns, are simulated on the routed netlist (``make check-scan-stil``, ``make check-scan-shift``, ``make check-scan-capture``), with the 288 flops fed by the SRAMs left unknown.
* The I/O supply of the west and east edges is analysed above for rail resistance, drop and simultaneous switching, but the kit states no rule for the spacing of I/O supply pads or clamps, so whether it suffices for ESD is for the package team to decide.
* The bond pads' own capacitance is counted by neither the views' extraction nor sign-off's (Parasitics).
