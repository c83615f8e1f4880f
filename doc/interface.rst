=====================
Taranto-OCM interface
=====================

Taranto-OCM is seen through 50 signal pins and 22 supply pads.
Two ADC ports deliver samples from the monitor photodiodes, a host controls the chip and reads its results over an SPI slave, and two level outputs signal events and faults.
The bit-exact processing behind the results is given in the specification.

Pins
====

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
A pad instance is named ``u_pad_<port>`` or ``u_pad_<port>_<bit>`` (for example ``u_pad_adc_a_data_7``).
Every output drives a 10 pF board load.
Signal pads keep the order of this table on their edge, listed south to north on the west and east edges and west to east on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 8 18 45

   * - pin
     - bits
     - dir
     - edge
     - clock domain
     - timing
   * - ``adc_a_data[13:0]``
     - 14
     - in
     - west
     - ``adc_a_dclk``
     - valid 0 to 250 ns after the launching rising edge of ``adc_a_dclk``
   * - ``adc_a_dclk``
     - 1
     - in
     - west
     - clock
     - 1.8 MHz (555.52 ns), asynchronous to ``clk``
   * - ``adc_a_cnv``
     - 1
     - out
     - west
     - generated, ``clk`` / 64
     - 555.52 ns, 32 ``clk`` periods high and 32 low
   * - ``adc_b_data[13:0]``
     - 14
     - in
     - east
     - ``adc_b_dclk``
     - as port A
   * - ``adc_b_dclk``
     - 1
     - in
     - east
     - clock
     - as port A
   * - ``adc_b_cnv``
     - 1
     - out
     - east
     - generated, ``clk`` / 64
     - as port A
   * - ``spi_sclk``
     - 1
     - in
     - north
     - clock
     - up to 25 MHz (40 ns), asynchronous to ``clk``
   * - ``spi_cs_n``
     - 1
     - in
     - north
     - ``spi_sclk``
     - input delay 18 ns
   * - ``spi_mosi``
     - 1
     - in
     - north
     - ``spi_sclk``
     - input delay 18 ns
   * - ``spi_miso``
     - 1
     - out
     - north
     - ``spi_sclk``
     - launched on the rising edge, output delay 20 ns
   * - ``irq``
     - 1
     - out
     - north
     - ``clk``
     - level, untimed
   * - ``alarm``
     - 1
     - out
     - north
     - ``clk``
     - level, untimed
   * - ``scan_out[3:0]``
     - 4
     - out
     - north
     - ``clk`` (mode shift)
     - timed in mode shift only
   * - ``clk``
     - 1
     - in
     - south
     - clock
     - 115.2 MHz (8.68 ns), 25 MHz in mode shift
   * - ``rst_n``
     - 1
     - in
     - south
     - asynchronous
     - active low, at least 100 ns
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     - 0 in operation, 1 for scan
   * - ``scan_en``
     - 1
     - in
     - south
     - ``clk`` (mode shift)
     - timed in mode shift only
   * - ``scan_in[3:0]``
     - 4
     - in
     - south
     - ``clk`` (mode shift)
     - timed in mode shift only

``scan_out[3:0]`` carry the ends of the four scan chains and have no function in operation.

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - edge
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 1
     - 1
     - 0
     - 0
   * - east
     - 1
     - 1
     - 0
     - 0
   * - north
     - 2
     - 2
     - 2
     - 2
   * - south
     - 2
     - 2
     - 3
     - 3
   * - total
     - 6
     - 6
     - 5
     - 5

Supply pads are named ``u_pad_vdd_<edge><n>``, ``u_pad_vss_<edge><n>``, ``u_pad_iovdd_<edge><n>`` and ``u_pad_iovss_<edge><n>``, with the edge as ``w``, ``e``, ``n`` or ``s``.
They take the pad sites that face a macro or the kept-out corner where possible.

ADC ports
=========

Each port drives its ADC's convert input from ``adc_x_cnv``, a clock of ``clk`` / 64 (1.8 MHz).
The ADC returns one 14-bit two's complement sample per conversion on ``adc_x_data[13:0]`` together with its data clock ``adc_x_dclk``.
The ADC launches each word on a rising edge of ``adc_x_dclk``, and the chip captures it on the next rising edge, one data clock period later.
The data clock must give one rising edge per conversion.
Its phase relative to the convert clock is free.

``adc_x_cnv`` is low while the core is in reset.
Its first rising edge comes within 4 ``clk`` periods after ``rst_n`` rises, and every 64 ``clk`` periods after that.
The ADC is expected to stop its data clock while the convert clock is stopped.

The chip takes words in the order they are captured and processes them in groups of four, starting with the first word taken after reset.
A word can be lost only if the data clock runs faster than the convert clock, which the port's overflow flag reports.

Each group gives one baseband sample, which the port's lane takes at one of its sweep starts, one every 256 ``clk`` cycles.
The lane waits for its first sample until that sample has been held for a whole ADC sample period, so depending on the data clock's phase and on when it resumed, the first sample is taken at the first or the second sweep start after its group.
From then on each sweep takes the next group, and neither buffer flag is set with up to one ``clk`` period of jitter on the data clock edges, whatever the phase and whenever the data clock resumes.

Channel signal
==============

A channel on a port is a dither tone whose amplitude is multiplied by the chip values of its Gold code at 225 kchip/s, which is 8 ADC samples per chip.
The tone is removed by the port's NCO, whose frequency is ``(TONE_WORD + tone offset) x 1.8 MHz / 2^32``.

The code with seed s is the sum modulo 2 of the outputs of two 10-bit LFSRs.
G1 has the polynomial 1 + x^3 + x^10 and starts from all ones.
G2 has the polynomial 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10 and starts from s, with bit i of s in stage i + 1.
The output of each register is stage 10, and chip bit 0 maps to +1 and bit 1 to -1.
Chip 0, where both registers hold their starting values, is the code epoch.
For example seed ``10'h155`` gives the chip bits 1010101010000001 for chips 0 to 15.

Each code period carries one ID bit by differential BPSK: a bit 1 reverses the sign of the spread signal relative to the previous period, and a bit 0 keeps it.
The bits form back-to-back frames of 40 bits, sent MSB first with no bit stuffing: the flag ``8'h7E``, the 16-bit ID and the 16-bit FCS.
The FCS is CRC-16 with polynomial ``16'h8005``, initial value 0, no reflection and no final XOR, over the two ID bytes, high byte first.
For example ID ``16'h1234`` has the FCS ``16'hECBB``.

SPI
===

The SPI slave uses mode 0 (SCLK idle low, data sampled on the rising edge), MSB first.
A transaction starts with CS_N falling and begins with a 16-bit header.
Header bit 15 is 1 for a read and 0 for a write, and bits 14 to 0 are the word address.

.. list-table:: Transaction, counted in rising SCLK edges
   :header-rows: 1
   :widths: 18 36 46

   * - rising edges
     - write
     - read
   * - 1 to 16
     - header bits 15 to 0 sampled from MOSI
     - header bits 15 to 0 sampled from MOSI
   * - 17 to 48
     - data bits 31 to 0 sampled from MOSI
     - 17 to 24 are the turnaround, and MOSI is ignored from edge 17 on
   * - 24 to 55
     -
     - the chip launches data bit 31 on MISO at edge 24 and bit 31 - i at edge 24 + i
   * - 25 to 56
     -
     - the host samples data bit 31 at edge 25 and bit 0 at edge 56

A write has 48 rising edges and a read 56.
Further edges before CS_N rises are ignored.
MISO is 0 during the header and turnaround of a read, during a write, and after the data bits of a read. It comes straight from a flop, so after a read aborted in its data bits it keeps the last bit until the next transaction's first rising edge, and the host must ignore it while CS_N is high.
A write is performed only if all 48 edges occur before CS_N rises.
A read is performed in the core at its 17th rising edge, and the returned value is the register or memory word as it stood at some point between the 17th and the 24th edge.

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 64 36

   * - parameter
     - value
   * - SCLK period
     - at least 40 ns
   * - SCLK high time, low time
     - at least 20 ns each
   * - MOSI and CS_N valid after the falling SCLK edge that launches them
     - at most 18 ns
   * - MOSI header bit 15 valid after CS_N falls
     - at most 18 ns
   * - CS_N falling to the first rising SCLK edge
     - at least 20 ns
   * - last rising SCLK edge to CS_N rising
     - at least 20 ns
   * - CS_N high between transactions
     - at least 100 ns
   * - MISO valid before the rising edge after the one that launched it
     - 20 ns (output delay)
   * - SCLK while CS_N is high or changing
     - low

The host changes MOSI and CS_N while SCLK is low.
The chip launches MISO on the rising edge, a full period ahead of the host's capture, because a 20 ns output delay leaves no room in half of a 40 ns period.

CS_N high aborts a transaction at any bit.
While CS_N is high a start flag is held set asynchronously, so the first rising SCLK edge after CS_N falls always takes header bit 15 and restarts the bit counter, whatever an aborted transaction left behind. The flag is released on the falling SCLK edge after that first rising edge, so its recovery and removal are timed against the falling edge, half a period after CS_N.
A write aborted before its 48th edge is dropped.
A read aborted after its 17th edge has still been performed, so reading RESULT0_SCORE or RESULT1_SCORE clears the slot's valid bit, and reading LOCK_LOST clears that register, even if the data is not clocked out.
A completed write is held in a command register until the core has taken it, so CS_N may rise at the earliest allowed time after the last edge without losing the write.

A register write takes effect within 8 ``clk`` cycles of the 48th rising edge, and a window write completes within 16.
With the 100 ns gap and the 16 header bits, every read observes every earlier write, subject to the effect points below.

Registers
=========

Addresses are SPI word addresses.
Unmapped addresses and unused bits read 0, and writes to them are ignored.
Writes to read-only registers and fields are ignored.
W1C fields are cleared by writing 1 and are unchanged by writing 0.
When a W1C field is set by an event in the same cycle as a host write clears it, the field stays set.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 17 10 14 45

   * - address
     - name
     - access
     - reset
     - effect of a write
   * - ``0x0000``
     - ID
     - RO
     - ``0x0C4D0103``
     - ``0x0C4D0102`` in revision 2, ``0x0C4D0101`` in revision 1
   * - ``0x0001``
     - STATUS
     - RO, W1C
     - ``0x00000000``
     - immediate
   * - ``0x0002``
     - IRQ_STATUS
     - RO, W1C
     - ``0x00000000``
     - immediate
   * - ``0x0003``
     - IRQ_ENABLE
     - RW
     - ``0x00000000``
     - immediate
   * - ``0x0004``
     - CONTROL
     - RW
     - ``0x00000003``
     - lane_run at the lane's next sweep start, tone_loop at the next dump, alarm_enable and loss_alarm immediate
   * - ``0x0005``
     - TONE_WORD_A
     - RW
     - ``0x00000000``
     - from the next ADC sample of port A
   * - ``0x0006``
     - TONE_WORD_B
     - RW
     - ``0x00000000``
     - from the next ADC sample of port B
   * - ``0x0007``
     - FE_SHIFT
     - RW
     - ``0x00000088``
     - from the next decimation group of the port
   * - ``0x0008``
     - LOOP_GAINS
     - RW
     - ``0x00001884``
     - from the next dump
   * - ``0x0009``
     - CHAN_START_A
     - RW
     - ``0x00000000``
     - at the channel's visit with the requested sample index
   * - ``0x000A``
     - CHAN_START_B
     - RW
     - ``0x00000000``
     - as CHAN_START_A, for port B
   * - ``0x000B``
     - CHAN_STOP
     - WO
     - reads 0
     - at the channel's next visit
   * - ``0x000C``
     - SEARCH
     - RW
     - ``0x00000000``
     - search starts in the next cycle if idle
   * - ``0x000D``
     - RESULT0_POS
     - RO
     - ``0x00000000``
     -
   * - ``0x000E``
     - RESULT0_SCORE
     - RO
     - ``0x00000000``
     - a read clears RESULT0_POS.valid
   * - ``0x000F``
     - RESULT1_POS
     - RO
     - ``0x00000000``
     -
   * - ``0x0010``
     - RESULT1_SCORE
     - RO
     - ``0x00000000``
     - a read clears RESULT1_POS.valid
   * - ``0x0011``
     - TONE_OFFSET
     - RO
     - ``0x00000000``
     -
   * - ``0x0012``
     - SAMPLE_INDEX
     - RO
     - ``0x00000000``
     -
   * - ``0x0013``
     - SNAP_INDEX
     - RO
     - ``0x00000000``
     -
   * - ``0x0014``
     - LOCK_LOST
     - RO
     - ``0x00000000``
     - a read clears the register
   * - ``0x1000`` to ``0x10FF``
     - RESULTS
     - RO
     - 0 after init
     - window on the results SRAM
   * - ``0x2000`` to ``0x21FF``
     - CONTEXT_A
     - RW
     - 0 after init
     - window on the contexts of lane A
   * - ``0x2200`` to ``0x23FF``
     - CONTEXT_B
     - RW
     - 0 after init
     - window on the contexts of lane B
   * - ``0x4000`` to ``0x43FF``
     - SNAPSHOT_A
     - RW
     - undefined
     - window on snapshot A
   * - ``0x4400`` to ``0x47FF``
     - SNAPSHOT_B
     - RW
     - undefined
     - window on snapshot B

.. list-table:: Register fields
   :header-rows: 1
   :widths: 15 9 17 8 8 43

   * - register
     - bits
     - field
     - access
     - reset
     - description
   * - STATUS
     - 0
     - ready
     - RO
     - 0
     - contexts and results initialized, set within 300 ``clk`` cycles after ``rst_n`` rises
   * -
     - 1
     - search_busy
     - RO
     - 0
     - a search is running, from the accepted SEARCH write to its last result
   * -
     - 2
     - capture_busy
     - RO
     - 0
     - a snapshot capture is running
   * -
     - 3
     - search_rejected
     - W1C
     - 0
     - a SEARCH write with go = 1 was ignored
   * -
     - 4
     - ovf_a
     - W1C
     - 0
     - port A sample buffer overflow
   * -
     - 5
     - unf_a
     - W1C
     - 0
     - port A sample buffer underflow
   * -
     - 6
     - ovf_b
     - W1C
     - 0
     - port B sample buffer overflow
   * -
     - 7
     - unf_b
     - W1C
     - 0
     - port B sample buffer underflow
   * -
     - 8
     - start_pending_a
     - RO
     - 0
     - a CHAN_START_A request is pending
   * -
     - 9
     - start_pending_b
     - RO
     - 0
     - a CHAN_START_B request is pending
   * -
     - 10
     - stop_pending
     - RO
     - 0
     - a CHAN_STOP request is pending
   * - IRQ_STATUS
     - 0
     - code_done
     - W1C
     - 0
     - a code result was written to a result slot
   * -
     - 1
     - search_done
     - W1C
     - 0
     - the last code result of a search was written
   * -
     - 2
     - overrun
     - W1C
     - 0
     - a code result was written to a slot whose valid bit was set
   * -
     - 3
     - lock_lost
     - W1C
     - 0
     - a dump turned a tracking channel's ``locked`` from 1 to 0 (revision 1)
   * - IRQ_ENABLE
     - 3:0
     - enable
     - RW
     - 0
     - one enable per IRQ_STATUS bit, bit 3 from revision 1
   * - CONTROL
     - 0
     - lane_run_a
     - RW
     - 1
     - lane A runs, 0 halts it
   * -
     - 1
     - lane_run_b
     - RW
     - 1
     - lane B runs, 0 halts it
   * -
     - 2
     - tone_loop_a
     - RW
     - 0
     - locked channels of port A steer its tone offset
   * -
     - 3
     - tone_loop_b
     - RW
     - 0
     - locked channels of port B steer its tone offset
   * -
     - 4
     - alarm_enable
     - RW
     - 0
     - buffer flags drive ``alarm``
   * -
     - 5
     - loss_alarm
     - RW
     - 0
     - IRQ_STATUS.lock_lost drives ``alarm`` (revision 2)
   * - TONE_WORD_A, TONE_WORD_B
     - 31:0
     - tone_word
     - RW
     - 0
     - NCO frequency word of the port
   * - FE_SHIFT
     - 3:0
     - shift_a
     - RW
     - 8
     - decimation output shift of port A, 10 + shift_a bits
   * -
     - 7:4
     - shift_b
     - RW
     - 8
     - the same for port B
   * - LOOP_GAINS
     - 3:0
     - K_phase
     - RW
     - 4
     - code phase gain shift
   * -
     - 7:4
     - K_rate
     - RW
     - 8
     - code rate gain shift
   * -
     - 11:8
     - K_tone
     - RW
     - 8
     - tone loop gain shift
   * -
     - 13:12
     - lock_shift
     - RW
     - 1
     - lock threshold, prompt above noise shifted left by lock_shift
   * - CHAN_START_A, CHAN_START_B
     - 5:0
     - channel
     - RW
     - 0
     - channel k of the port
   * -
     - 15:6
     - seed
     - RW
     - 0
     - code of the channel, nonzero
   * -
     - 26:16
     - epoch_index
     - RW
     - 0
     - sample index aligned with the code epoch, 0 to 2045
   * -
     - 31
     - go
     - RW
     - 0
     - write 1 to request the start, reads 1 while it is pending
   * - CHAN_STOP
     - 5:0
     - channel
     - WO
     -
     - channel k
   * -
     - 6
     - port
     - WO
     -
     - 0 for port A, 1 for port B
   * -
     - 31
     - go
     - WO
     -
     - write 1 to request the stop
   * - SEARCH
     - 9:0
     - first_seed
     - RW
     - 0
     - seed of the first code
   * -
     - 17:10
     - code_count
     - RW
     - 0
     - number of codes, 1 to 255
   * -
     - 24
     - port
     - RW
     - 0
     - 0 for port A, 1 for port B
   * -
     - 25
     - capture
     - RW
     - 0
     - 1 takes a new snapshot before the replay
   * -
     - 31
     - go
     - RW
     - 0
     - write 1 to start, reads search_busy
   * - RESULT0_POS, RESULT1_POS
     - 10:0
     - epoch_index
     - RO
     - 0
     - sample index aligned with the code epoch at the best hypothesis
   * -
     - 20:11
     - seed
     - RO
     - 0
     - code of the result
   * -
     - 31
     - valid
     - RO
     - 0
     - set when a result is written, cleared by reading the slot's SCORE register
   * - RESULT0_SCORE, RESULT1_SCORE
     - 20:0
     - score
     - RO
     - 0
     - score of the best hypothesis
   * - TONE_OFFSET
     - 15:0
     - offset_a
     - RO
     - 0
     - signed tone offset of port A
   * -
     - 31:16
     - offset_b
     - RO
     - 0
     - signed tone offset of port B
   * - SAMPLE_INDEX
     - 10:0
     - index_a
     - RO
     - 0
     - index that the next consumed sample of port A will get
   * -
     - 26:16
     - index_b
     - RO
     - 0
     - the same for port B
   * - SNAP_INDEX
     - 10:0
     - snap_index
     - RO
     - 0
     - sample index of sample 0 of the running or last capture, set as that sample is taken
   * -
     - 16
     - port
     - RO
     - 0
     - port of the running or last capture, set as its sample 0 is taken
   * - LOCK_LOST
     - 6:0
     - channel
     - RO
     - 0
     - channel c = 64p + k of the first loss since the last read (revision 1)
   * -
     - 15:8
     - count
     - RO
     - 0
     - losses since the last read, saturating at 255
   * -
     - 31
     - valid
     - RO
     - 0
     - at least one loss since the last read

Register fields
---------------

ID is ``0x0C4D0100 + r``, where bits 7:0 give the revision r.
Releases 1.0 to 1.3 are revision 0 and read ``0x0C4D0100``.
Revision 1 reads ``0x0C4D0101`` and adds IRQ_STATUS.lock_lost, IRQ_ENABLE bit 3 and LOCK_LOST, which revision 0 reads as 0.
Revision 2 reads ``0x0C4D0102`` and adds CONTROL.loss_alarm, which revision 1 reads as 0 and ignores when written; CONTROL's reset value stays ``0x00000003``.
Revision 3 reads ``0x0C4D0103`` and adds no register. It corrects a RESULTn_SCORE read that the core performs in the cycle of a write of its slot (Concurrent requests).

A write to CHAN_START_A or CHAN_START_B while no start of that port is pending stores the fields, and go = 1 makes the request pending.
A write while a start of that port is pending is ignored, so only one start per port is pending at a time.
A request with ``epoch_index`` above 2045 is ignored, because no sample index would match it.
A start of a channel that is already tracking restarts it.
A CHAN_STOP write with go = 1 while no stop is pending makes the stop pending, and one written while a stop is pending is ignored.

A SEARCH write while ``search_busy`` is 0 stores the fields, and go = 1 starts a search in the next cycle.
A write with go = 1 and ``code_count`` = 0 starts nothing and sets ``search_rejected``.
Every SEARCH write while ``search_busy`` is 1 is ignored, and one with go = 1 sets ``search_rejected``.
The codes searched are ``first_seed``, ``first_seed`` + 1, and so on, modulo 1024.
Seed 0 is not a channel code, and a search that wraps through it tests G1 alone.

The reset gains of LOOP_GAINS (K_phase 4, K_rate 8) let a channel lose lock within a few code periods, so the host writes gains for its signal levels before it starts channels.
In the reference model a clean channel started at its search's ``epoch_index`` locks, holds lock over 44 code periods and decodes its ID with the gains below, at every baseband amplitude that the FE_SHIFT setting serves within the ADC's range (the loop study, ``runs/loop_study.rst``).
K_phase 0 with K_rate 15 (LOOP_GAINS bits 7:0 = ``0xF0``) serves every setting and follows the widest chip-rate offset.

.. list-table:: Loop gains by FE_SHIFT, clean channel, reference model
   :header-rows: 1
   :widths: 14 40 16 16

   * - FE_SHIFT
     - baseband amplitude (ADC peak)
     - K_phase
     - K_rate
   * - 8
     - 2 to 125 (128 to 8,004)
     - 0 to 2
     - 15
   * - 9
     - 2 to 50 (256 to 6,403)
     - 0 to 2
     - 13 to 15
   * - 10
     - 2 to 31 (512 to 7,940)
     - 0 to 2
     - 13 to 15
   * - 11
     - 2 to 12 (1,025 to 6,147)
     - 0 to 2
     - 12 to 15

The smallest FE_SHIFT that keeps the baseband peak at or below 125 gives the widest chip-rate range (specification, Code loop).
The study ran no noise, second channel or DC offset, and with noise K_phase 1 or 2, which passed every run as well, may serve better.

A consumed sample is a baseband sample that the port's lane takes, one every 256 ``clk`` cycles once the sample path is running.
``sample_index`` numbers the consumed samples of a port modulo 2046 from 0 after reset, and it goes on counting while the lane is halted.
In normal operation, with neither buffer flag set, consumed sample n is the decimation group of ADC words 4n to 4n + 3, counted from the first word taken after reset.

Search results
--------------

Code i of a search (counting from 0) writes result slot i mod 2, sets ``valid`` and ``code_done``, and the last code also sets ``search_done``.
A result written to a slot whose ``valid`` bit is 1 replaces it and sets ``overrun``.
The host reads RESULTn_POS and then RESULTn_SCORE, and the second read frees the slot.

``epoch_index`` is the ``sample_index`` of a consumed sample aligned with half-chip 0 of the code at the best hypothesis, counted modulo 2046.
Writing it to CHAN_START of the same port starts the channel in phase, however long ago the search ran, as long as the code has not drifted.
With capture = 0 the index refers to the port's last capture, or to 0 if the port has not captured since reset.
The score is ``max(A(S1 + S2), A(S1 - S2))`` of the correlation sums before and after the code epoch, with ``A(X) = |X_I| + |X_Q|``, as given in the specification.

With capture = 0 each code adds exactly ``ceil(2046 / NUM_CORRELATORS) x 512`` ``clk`` cycles (65,536 at 16 correlators) to the time from the end of the SEARCH write to ``search_done``.
With capture = 0 the first code's ``code_done`` raises ``irq`` ``ceil(2046 / NUM_CORRELATORS) x 512 + c`` cycles after the SEARCH write's 48th rising SCLK edge, where c is 38 or 39 cycles with the phase of that edge against ``clk`` (87,591 cycles at 12 correlators in the bench's workload run).
The search-cycles figure is the time to ``irq`` with ``code_count`` = 2 less the time with ``code_count`` = 1, on one port, with capture = 0 and a preloaded snapshot, and only ``search_done`` enabled.
With capture = 1 the capture adds 2,048 consumed samples (524,288 ``clk`` cycles) before the replay.
A capture waits until its port has consumed its 2,048 samples, and only ``rst_n`` ends a running search or a pending start.

Lock loss
---------

A channel is locked while its ``lock_count`` is 3 (specification, Loop unit).
A loss is a dump of a tracking channel whose ``lock_count`` was 3 before the dump and is below 3 after it.
Each loss sets IRQ_STATUS.lock_lost and updates LOCK_LOST one ``clk`` cycle after the loop unit's decision, and ``irq`` follows one cycle later if bit 3 of IRQ_ENABLE is set.
The first loss after a read of LOCK_LOST (or after reset) sets ``valid``, stores its channel and sets ``count`` to 1.
Each later loss increments ``count`` up to 255 and leaves ``channel`` as it is.
A read returns the register and clears it to 0.
A channel stop or start (a restart, if the channel is tracking) is not a loss, because its visit makes no dump and leaves ``lock_count`` at 0.

Only a read of LOCK_LOST clears LOCK_LOST. A write of 1 to IRQ_STATUS.lock_lost clears the flag alone and leaves LOCK_LOST as it is, and a read of LOCK_LOST leaves the flag as it is.
From revision 2 the flag has two readers: ``irq`` through IRQ_ENABLE bit 3, and ``alarm`` through CONTROL.loss_alarm.
The host serves the interrupt by writing 1 to IRQ_STATUS.lock_lost first and reading LOCK_LOST after it.
A loss that arrives between the two accesses is then counted in the read and sets the flag again, which gives at most one more interrupt whose read returns ``valid`` = 0.
The other order loses a loss that arrives between the read and the clear until the next loss.
A read of LOCK_LOST that is aborted after its 17th edge, or repeated after a bus error, returns the losses to nobody, so the host rereads the status words of its tracking channels after such an error.

LOCK_LOST names only the first lost channel.
With a count above 1 the host reads the status words of its tracking channels, but these give the present state only: a channel that lost lock can relock within three code periods, and a status word is not written at the epoch that ends a frame with a good FCS, so it can show ``locked`` = 1 for one code period after a loss.

Windows
=======

Results
-------

Channel k of port p (p = 0 for A) is channel c = 64p + k, with its ID word at ``0x1000 + 2c`` and its status word at ``0x1000 + 2c + 1``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - field
   * - ID
     - 15:0
     - ID of the last frame with a good FCS
   * -
     - 16
     - id_valid, 1 once a good frame has been received since the channel's start
   * - status
     - 11:0
     - pilot power of the last code period
   * -
     - 23:12
     - noise power of the last code period
   * -
     - 24
     - locked
   * -
     - 25
     - tracking, 1 while the channel is running
   * -
     - 26
     - frame_bad, the last completed frame failed the FCS check

The ID word is written at each good frame completion and cleared at a channel start.
The status word is written at every other epoch and cleared at a channel stop.
A stopped channel therefore keeps the last good ID in its ID word, with ``tracking`` = 0 in its status word.
Reads return 0 until STATUS.ready is 1, and writes are ignored.

Contexts
--------

Context word a (a = 4k + w for channel k, with w = 0 E, 1 P, 2 L, 3 N) of lane A is at ``0x2000 + 2a + h``, where h = 0 gives bits [31:0] and h = 1 bits [63:32].
Lane B uses ``0x2200`` in the same way.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - word
     - h = 0
     - h = 1
   * - E
     - [18:0] E_I, [31:19] E_Q[12:0]
     - [5:0] E_Q[18:13], [15:6] G1, [25:16] G2, [26] mode, [27] frame_bad, [31:28] 0
   * - P
     - [18:0] P_I, [31:19] P_Q[12:0]
     - [5:0] P_Q[18:13], [21:6] code_phase, [31:22] code_rate
   * - L
     - [18:0] L_I, [31:19] L_Q[12:0]
     - [5:0] L_Q[18:13], [11:6] ref_I, [17:12] ref_Q, [19:18] lock_count, [25:20] dec_count, [31:26] dec_shift[31:26]
   * - N
     - [18:0] N_I, [31:19] N_Q[12:0]
     - [5:0] N_Q[18:13], [31:6] dec_shift[25:0]

The sums are 19-bit two's complement, G1 and G2 hold the code registers with stage i + 1 in bit i, ``code_phase`` is the position within the chip in units of 1/65536 chip, and ``code_rate`` is a signed correction per sample in the same unit.
A context of all zeros is an idle channel.

A lane's window is open only while CONTROL.lane_run of the lane is 0 and the lane has halted.
The lane halts at its next sweep start after lane_run is written 0 and finishes its write-backs 16 cycles later, so the window opens within 300 ``clk`` cycles of the CONTROL write.
It closes as soon as lane_run is written 1, and the lane resumes at its next sweep start with the contexts as the host left them.
The lane keeps taking its port's samples while halted, and those samples are lost to its channels.
After n halted sweeps every tracking channel of the lane is n half-chips late, and in operation the host restarts each one with CHAN_START at its epoch_index.
While the window is closed reads return 0 and writes are ignored.

Snapshots
---------

Snapshot word w (0 to 511) of port A is at ``0x4000 + 2w + h``, where h = 0 gives bits [31:0] and h = 1 bits [63:32].
Port B uses ``0x4400``.
The word holds samples 4w to 4w + 3, sample j in bits ``[16 x (j mod 4) +: 16]`` as ``{bq[7:0], bi[7:0]}``, each byte two's complement in [-127, 127].
The windows are open while ``search_busy`` is 0.
While a search runs reads return 0 and writes are ignored.
The snapshots are not cleared by reset, so their contents are undefined until a capture or host writes fill them.

Interrupt and alarm
===================

``irq`` is the OR of the IRQ_STATUS bits that are enabled in IRQ_ENABLE.
``alarm`` is (CONTROL.alarm_enable AND the OR of ovf_a, unf_a, ovf_b and unf_b) OR (CONTROL.loss_alarm AND IRQ_STATUS.lock_lost).
Revision 0 and revision 1 have only the first term.
Both are registered levels in the ``clk`` domain, follow their sources one cycle later, and are 0 during reset.
They fall only when the host clears the flags or the enables, or when the core is reset.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - decoder write and host access to the results SRAM
     - The decoder uses even cycles and the host odd cycles, so a host access waits at most one cycle. A host read returns a word wholly before or wholly after a decoder write of it. The ID and status words of one channel may come from different code periods.
   * - snapshot capture and replay
     - They never overlap. One search runs at a time, and with capture = 1 the replay starts after the capture has completed.
   * - host snapshot window and a running search
     - The window is closed while ``search_busy`` is 1 (reads 0, writes dropped).
   * - SEARCH write while a search runs
     - Ignored, and ``search_rejected`` is set if go = 1.
   * - TONE_WORD write while a port runs
     - Used from the next ADC sample processed after the write reaches the core. The crossing makes the first sample uncertain by one.
   * - FE_SHIFT write
     - Used from the next decimation group whose first sample comes after the write.
   * - LOOP_GAINS or CONTROL.tone_loop write during a sweep
     - Sampled with each dump. Dumps already taken keep the values they sampled, and later dumps of the same sweep use the new values.
   * - register writes during a replay pass
     - No effect on the search. The replay reads only the stored snapshot, so TONE_WORD, FE_SHIFT and LOOP_GAINS shape only the samples and channels of the running lanes and of a capture.
   * - CONTROL.lane_run write during a sweep
     - The running sweep completes. The new value is sampled at the lane's next sweep start.
   * - tone offset update and the running NCO
     - Applied from the port's next ADC sample after the dump, uncertain by one sample like a host write.
   * - second CHAN_START of a port while one is pending
     - Ignored. The first request stays pending with its fields.
   * - second CHAN_STOP while one is pending
     - Ignored.
   * - CHAN_START and CHAN_STOP of the same channel
     - Each acts at its own point, the stop at the channel's next visit and the start at the visit with the requested sample index. If both fall on one visit, the stop is done first and the start stays pending for one more code period. Either order of writing leaves the channel started.
   * - CHAN_START or CHAN_STOP while the lane is halted
     - The request stays pending until the lane runs again.
   * - context window while the lane runs
     - Closed (reads 0, writes dropped). The lane alone accesses its SRAMs.
   * - host read of a result slot while the peak detector writes it
     - A write in the same cycle as a read of the slot's SCORE register wins. The read returns the old score, the slot holds the new result with ``valid`` = 1, and ``overrun`` is set if the slot was valid. A POS read and a SCORE read can come from different results only after an overrun. Revisions 0 to 2 instead leave the new result with ``valid`` = 0 after such a read, and only ``code_done`` shows that it came.
   * - event and W1C clear of a flag in the same cycle
     - The flag stays set. This holds for IRQ_STATUS.lock_lost as for the other flags.
   * - loss and a read of LOCK_LOST in the same cycle
     - The read returns the register as it was before the loss. The register is then ``valid`` = 1, ``count`` = 1 and the lost channel, so the loss is reported by the next read.
   * - CONTROL write that sets loss_alarm in the cycle in which a loss sets IRQ_STATUS.lock_lost (revision 2)
     - Both take effect at the same clock edge, and ``alarm`` rises one cycle later. A write that sets loss_alarm while the flag is already set raises ``alarm`` one cycle after CONTROL takes the write, and one that clears loss_alarm lowers it one cycle after CONTROL takes the write unless alarm_enable and a buffer flag hold it.
   * - W1C of IRQ_STATUS.lock_lost while loss_alarm is 1 (revision 2)
     - The flag clears at the write, and ``alarm`` falls one cycle later unless alarm_enable and a buffer flag hold it. LOCK_LOST is unchanged.
   * - W1C of IRQ_STATUS.lock_lost in the cycle of a loss, with loss_alarm at 1 (revision 2)
     - The flag stays set, as for every W1C flag, so ``alarm`` stays high or rises one cycle after the flag. LOCK_LOST counts the loss.
   * - core reset while ``alarm`` is high from either source (revision 2)
     - ``rst_n`` low clears ``alarm`` at once, with CONTROL (alarm_enable and loss_alarm to 0), IRQ_STATUS, LOCK_LOST and the buffer flags. ``alarm`` stays 0 after the release until the host sets an enable again and its source is set again.
   * - loss and a write of IRQ_ENABLE in the same cycle
     - IRQ_STATUS.lock_lost is set whatever the enable. ``irq`` takes the new enable one cycle after the write and the new flag one cycle after the loss, so it rises two cycles after the loss if the write sets bit 3.
   * - losses of lane A and lane B in neighbouring dumps
     - The loop unit takes one dump every two cycles, lanes alternating, so losses are at least two cycles apart and each one is counted. ``channel`` keeps the first.
   * - loss with ``count`` at 255
     - ``count`` stays 255, ``valid`` stays 1 and ``channel`` is unchanged.
   * - loss whose dump is in flight when CHAN_STOP or CHAN_START of its channel is written
     - The loss is reported. A stop or start acts at the channel's next visit, 256 cycles after the visit that made the dump, so it never cancels a dump already taken.
   * - loss in the cycle that ``rst_n`` falls
     - The reset clears IRQ_STATUS, IRQ_ENABLE and LOCK_LOST at once, and the loss is not recorded.
   * - first cycle after the core reset
     - No loss can arrive, because the loop unit's pipeline is cleared by the reset and every context is 0 after initialization. A read of LOCK_LOST returns 0.
   * - SPI transaction while ``rst_n`` is low
     - Ignored. No bit is shifted, MISO is 0, and nothing reaches the core.
   * - SPI transaction and the core reset release
     - CS_N must be high when ``rst_n`` rises and for 100 ns after, so no transaction can reach the core before it leaves reset.

Resets
======

``rst_n`` resets every clock domain at once.
It must be low for at least 100 ns and may be asserted at any time, including in the middle of a transaction, which is then lost.
``clk`` must run when ``rst_n`` rises.
CS_N must be high (and SCLK low) when ``rst_n`` rises and for at least 100 ns after.
``adc_a_cnv``, ``adc_b_cnv``, ``spi_miso``, ``irq`` and ``alarm`` are 0 while ``rst_n`` is low.

The domains are released in a fixed order.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - domain
     - release
     - seen from the pins
   * - SPI
     - as ``rst_n`` rises
     - the first transaction may start 100 ns after ``rst_n`` rises
   * - core
     - at the second rising ``clk`` edge after ``rst_n`` rises
     - ``adc_x_cnv`` starts, and STATUS.ready is set within 300 ``clk`` cycles
   * - ADC A, ADC B
     - at the second rising data clock edge after the core release
     - the first word taken is the one captured at the third rising data clock edge after the core release

No port accepts a transfer while the logic behind it is in reset.
The ADC capture register and its toggle are held in reset until the port's data clock has run, so the core sees no sample before then.
The SPI slave is held in reset while ``rst_n`` is low, and the core leaves reset within 2 ``clk`` periods after the SPI slave, far sooner than any header can complete.

A CS_N high level acts as an asynchronous set of the SPI start flag alone. The bit counter and shift registers restart at the next transaction's first rising edge.
It leaves the command register, the crossings and the core untouched, so a completed write is still performed and a read past its 17th edge has still been done.
The ADC domains are in reset alone between the core release and the resumption of their data clocks.
In that time the core runs normally and receives no samples.

The first access after a reset sees the following.

* After ``rst_n``: every register holds its reset value, and STATUS.ready is 0 until the contexts and results are initialized.
  Results reads return 0 before and after initialization until a channel writes them.
  The context windows are closed because lane_run resets to 1.
  The snapshot windows are open and return undefined data.
  SAMPLE_INDEX is 0 until the first sample is consumed.
* After a CS_N abort: the next transaction starts a new header at its first rising edge.
* After an ADC domain release: the first word captured is taken as the first sample of a decimation group, and nothing captured before is used.

In mode shift (``test_mode`` = 1) ``rst_n`` drives every reset directly, with no synchronizer and no CS_N clear.
