=========================
Taranto-OCM specification
=========================

Taranto-OCM monitors up to 128 pilot-tone channels on the two monitor photodiodes of a DWDM line card.
Each photodiode port (A and B) is sampled by an external 14-bit ADC at 1.8 MS/s.
Every channel on a port carries a dither tone spread by its own length-1023 Gold code at 225 kchip/s, and its ID is keyed onto the code by differential BPSK at one bit per code period.
The chip finds channels by correlating a stored code period of samples against candidate codes, follows each channel in a tracking context, decodes its ID frames, measures its pilot power and lock, and reports the results to a host over SPI.

The chip is one flat level, ``taranto_ocm``, in IHP SG13G2 with 72 pads and seven SRAMs.
``taranto_ocm`` contains the pad cells and ``ocm_core``, and ``ocm_core`` contains the units below.
No partition is hardened, so the sign-off timing of ``taranto_ocm`` is already flat timing across the whole chip.
The pins and registers are specified in the interface specification.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 24 58

   * - module
     - instances
     - function
   * - ``front_end``
     - ``u_front_end_a``, ``u_front_end_b``
     - ADC capture and crossing, DC removal, tone NCO, mixer, decimation to 8-bit I and Q, two-entry elastic buffer, convert clock output
   * - ``tracking_lane``
     - ``u_lane_a``, ``u_lane_b``
     - one context word read and written back per cycle, Gold code generation, E, P, L and N correlation, epoch detection, channel start and stop
   * - ``loop_unit``
     - ``u_loop_unit``
     - code loop, DBPSK decision, pilot and noise power, lock detector and the tone loop of each port, for both lanes in fixed slots
   * - ``id_decoder``
     - ``u_id_decoder``
     - frame hunt, CRC-16 check and results SRAM writes
   * - ``acquisition``
     - ``u_acquisition``
     - snapshot capture, replay, ``code_window``, ``NUM_CORRELATORS`` instances of ``correlator``, dump chain, ``peak_detector``
   * - ``host_interface``
     - ``u_host_interface``
     - ``spi_slave`` in the SPI clock domain, ``register_file``, access windows, interrupt and alarm
   * - ``clock_reset``
     - one
     - reset synchronizers, test clock multiplexers, frame counter

SRAMs, clock gates, clock multiplexers and synchronizers sit behind the wrappers ``sram_2p_256x32``, ``sram_1p_512x64``, ``sram_1p_256x32``, ``clock_gate``, ``clock_mux``, ``sync_cell`` and ``reset_sync``.
``NUM_CORRELATORS`` (written N below) and the constants derived from it are defined in the package ``ocm_pkg``.

Rates
=====

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - value
     - derivation
   * - core clock ``clk``
     - 115.2 MHz, 8.68 ns
     - 64 x 1.8 MHz
   * - ADC sample
     - 1.8 MS/s, one per 64 cycles
     - convert clock = ``clk`` / 64
   * - baseband sample
     - 450 kS/s, one per 256 cycles
     - decimation by 4, two samples per chip at 225 kchip/s
   * - sweep frame
     - 256 cycles
     - one baseband sample per port, 64 channels x 4 context words
   * - code period
     - 1023 chips, 2,046 samples, 523,776 cycles, 4.547 ms
     - 2,046 x 256
   * - loop slots
     - 128 per frame
     - one channel every 2 cycles, both lanes
   * - results SRAM slots
     - 128 decoder and 128 host per frame
     - even and odd cycles
   * - snapshot
     - 2,048 samples, 512 words of 64 bits
     - 4 samples of 16 bits per word
   * - snapshot capture
     - 524,288 cycles, 4.55 ms
     - 2,048 x 256
   * - replay pass
     - 512 cycles, N hypotheses
     - one word per cycle
   * - search of one code
     - ceil(2046 / N) x 512 cycles
     - 65,536 cycles (569 us) at N = 16

Sweep frame and slots
=====================

The frame counter ``frame_cycle[7:0]`` runs freely in the core domain from the release of the core reset and is 0 in the first cycle after it.
Frame 0 is the first 256 cycles after release.
The ADC sample counter is ``frame_cycle[5:0]``, and each convert clock rises when it is 0.

Lane A reads context address ``frame_cycle`` and lane B reads address ``(frame_cycle - 2) mod 256`` in every cycle, so each lane makes exactly 256 reads per frame with no idle cycle.
Channel k occupies addresses 4k to 4k+3, so lane A visits channel k in frame cycles 4k to 4k+3 and lane B in cycles 4k+2 to 4k+5 (mod 256).
The sweep of lane A starts at frame cycle 0 and the sweep of lane B at frame cycle 2, so lane B's sweep ends in cycle 1 of the next frame.
The two lanes' visits alternate every two cycles.

Every visit of a channel follows the same fixed points, counted from the cycle t0 of its E read.
t0 is 4k for lane A and (4k + 2) mod 256 for lane B, so t0 is always even and no two visits share a t0.

.. list-table:: Fixed points of a visit
   :header-rows: 1
   :widths: 55 45

   * - event
     - cycle
   * - reads of E, P, L, N
     - t0 to t0+3
   * - word in the register at the SRAM pins
     - read + 2
   * - dump to the loop unit (epoch visits)
     - t0 + D, D the same for every visit, D <= 7
   * - loop unit and decoder results back at the lane
     - no later than t0+15
   * - write-back of E, P, L, N
     - t0+16 to t0+19 (read + 16)
   * - results SRAM write (at most one)
     - t0 + W, W even and the same for every visit

Because t0 values differ by multiples of 2, the loop unit receives at most one channel every two cycles and the decoder's results writes fall on distinct even cycles.
A context word is written 16 cycles after it is read and read again 256 cycles after that read, so no visit sees a stale word.
The planned values are D = 7 and W = 16.

Gold codes
==========

Each code is the sum modulo 2 of two 10-bit Fibonacci LFSRs, G1 and G2.
A register is stored as ``g[9:0]``, where ``g[i]`` is stage i+1 of the register, and its output is ``g[9]``.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - operation
     - G1
     - G2
   * - feedback f
     - ``g[2] ^ g[9]``
     - ``g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]``
   * - step
     - ``g <= {g[8:0], f}``
     - ``g <= {g[8:0], f}``
   * - output of the current chip
     - ``g[9]``
     - ``g[9]``
   * - output of the next chip, without stepping
     - ``g[8]``
     - ``g[8]``
   * - output of the previous chip
     - ``g[0] ^ g[3]``
     - ``g[0] ^ g[2] ^ g[3] ^ g[6] ^ g[8] ^ g[9]``

The chip bit is ``G1.out ^ G2.out``, and a chip bit b has the value +1 for b = 0 and -1 for b = 1.
A code is named by its 10-bit ``seed``.
At chip 0 (the epoch) G1 is ``10'h3FF`` and G2 is ``seed``, and chip m is the state after m steps.
Both registers have period 1023, and G1 is ``10'h3FF`` at chip 0 and at no other chip of a period.
Half-chip m (0 to 2045) belongs to chip m >> 1.
Seed 0 yields G1 alone, which is not a Gold code, and must not be used for a channel.

The noise reference chip is ``G1.out`` alone.
It is an m-sequence and correlates weakly with every Gold code of the family.

For example, seed ``10'h155`` gives the chip bits 1010101010000001 for chips 0 to 15, and seed ``10'h001`` gives 1111111110011010.

Front end
=========

One ``front_end`` serves each port.
It processes one ADC sample every 64 cycles, so its arithmetic may be spread over several cycles and may reuse one multiplier.
Its DSP registers are clocked through a ``clock_gate`` that is enabled only around each sample.

Capture and crossing
--------------------

On every rising edge of the port's data clock the capture register takes ``adc_word <= adc_data`` and ``adc_toggle`` inverts.
``adc_toggle`` crosses into the core through a ``sync_cell``.
When the synchronized toggle changes, the core registers ``x = adc_word`` as a 14-bit two's complement value.
The word stays stable for a full data clock period after the toggle changes, so the core never samples it while it changes.

DC removal
----------

``dc_acc`` is a signed 24-bit register, reset to 0.
For each sample, in this order:

::

   dc     = dc_acc >>> 10
   y      = sat14(x - dc)            saturate to [-8192, 8191]
   dc_acc = dc_acc + y               modulo 2^24

The time constant is 1,024 samples (0.57 ms).
``dc`` never leaves the range of ``x``, so the 24-bit accumulator cannot wrap.

Tone NCO
--------

The NCO is the phase accumulator and truncated phase of *DDS Sine-Wave Generator on an FPGA in VHDL*, section 2, with the quarter-wave table of section 5.1.
``phase`` is a 32-bit register, reset to 0.
Each sample uses the current ``phase`` and then advances it:

::

   p             = phase[31:22]                               10-bit truncated phase
   tone_word_eff = tone_word + sign_extend32(tone_offset)     modulo 2^32
   phase         = phase + tone_word_eff                      modulo 2^32

``tone_word`` is the port's TONE_WORD register and ``tone_offset`` the port's signed 16-bit offset from the loop unit.
The tone frequency is ``tone_word_eff x 1.8 MHz / 2^32``.

The quarter-wave table holds 256 unsigned 12-bit entries:

::

   T[i] = round(2047 x sin(pi/2 x (i + 0.5) / 256)),   i = 0 to 255

No entry falls on a rounding tie.
T[0] = 6, T[1] = 19 and T[255] = 2047.
With ``q = p[9:8]`` and ``a = p[7:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - q
     - sin(p)
   * - 0
     - +T[a]
   * - 1
     - +T[255 - a]
   * - 2
     - -T[a]
   * - 3
     - -T[255 - a]

and ``cos(p) = sin((p + 256) mod 1024)``.
Both are signed values in [-2047, 2047], held in 13 bits.

Mixer and decimation
--------------------

::

   mi = y x cos(p)                   27-bit signed
   mq = -(y x sin(p))                27-bit signed

Four consecutive mixer outputs are summed into ``si`` and ``sq`` (29-bit signed).
The groups of four start with the first sample that reaches the core after the core reset is released.
The port's ``fe_shift`` field is sampled when the first sample of a group is taken, and the baseband sample is

::

   bi = sat8(si >>> (10 + fe_shift))      saturate to [-127, 127]
   bq = sat8(sq >>> (10 + fe_shift))

The saturation is symmetric, so -128 never occurs.
``fe_shift`` resets to 8.

Elastic buffer
--------------

Each baseband sample {bq, bi} is written into a two-entry buffer, in the cycle in which its group is complete.
The buffer is read in the cycle before each sweep start of the lane (frame cycle 255 for lane A, 1 for lane B), and the entry read reaches the lane at its sweep start.
Once the buffer is primed, every read takes exactly one entry.
``primed`` sets when the buffer holds an entry 64 cycles before a read (frame cycle 191 for lane A, 193 for lane B), and stays set until the core reset.
Until then the lane takes nothing and its sweeps are no-sample sweeps.

Priming in this way puts the first entry between 65 and 320 cycles ahead of its read, wherever in the frame the port's groups end.
Later groups end within a cycle of the first one's frame cycle, so the buffer holds one or two entries at every read.
No flag is set as long as every later group ends at most 64 cycles later and at most 192 cycles earlier in the frame than the first one.
When the data clock runs from the core release, the groups end 94 cycles plus the ADC latency after a frame start, and the first entry is read at the first read after it is written.
A data clock that resumes later can put the groups in the 64 cycles before a read, and the first entry then waits one more sweep.
Without the 64-cycle hold, a first group that ends just before a read would be taken at once, and a later group delayed by one cycle of jitter into the read cycle would miss its read.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - result
   * - write into a full buffer
     - the new sample is dropped and the sticky overflow flag of the port is set
   * - read of an empty buffer while primed
     - the sweep is a no-sample sweep and the sticky underflow flag of the port is set
   * - read and write in the same cycle
     - the read takes place first

The flags are cleared by writing 1 to them in STATUS.
The convert clock is generated from ``clk``, so samples arrive once per 256 cycles with at most one cycle of synchronizer jitter, and the buffer never overflows or underflows in normal operation.

A consumed sample is an entry that the lane takes.
Dropped samples and no-sample sweeps consume nothing.
The lane numbers consumed samples with ``sample_index``, counted modulo 2046 and reset to 0, so the first consumed sample after reset has index 0.
The same consumed samples, in the same order, feed the snapshot capture.

Convert clock
-------------

Each front end drives its ``adc_x_cnv`` pad from a register in the core domain.
The register takes the inverse of ``frame_cycle[5]``, so the convert clock is ``clk`` / 64 with 32 cycles high and 32 low and rises one cycle after ADC sample counter 0.
It is held low while the core is in reset.

Tracking lane
=============

Each ``tracking_lane`` owns two ``sram_2p_256x32`` instances (``u_context_a0`` holds bits [31:0] and ``u_context_a1`` bits [63:32] of each 64-bit word for lane A, likewise ``u_context_b0`` and ``u_context_b1``).
Port A of each macro reads and port B writes.
The write address is the read address delayed by 16 cycles.
No unit other than the lane writes a context SRAM in operation, and every field has exactly one writer.

Context bit map
---------------

Channel k holds four 64-bit words at addresses 4k + w, with w = 0 (E), 1 (P), 2 (L) and 3 (N).

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - word
     - [18:0]
     - [37:19]
     - [63:38]
   * - E
     - ``E_I``
     - ``E_Q``
     - [47:38] G1, [57:48] G2, [58] ``mode`` (1 = tracking), [59] ``frame_bad``, [63:60] 0, written 0 at every write-back of the lane, also where the words are written back as read
   * - P
     - ``P_I``
     - ``P_Q``
     - [53:38] ``code_phase`` (unsigned, 1/65536 chip), [63:54] ``code_rate`` (signed)
   * - L
     - ``L_I``
     - ``L_Q``
     - [43:38] ``ref_I`` (signed), [49:44] ``ref_Q`` (signed), [51:50] ``lock_count``, [57:52] ``dec_count``, [63:58] ``dec_shift[31:26]``
   * - N
     - ``N_I``
     - ``N_Q``
     - [63:38] ``dec_shift[25:0]``

.. list-table:: Bits per channel
   :header-rows: 1
   :widths: 50 15 15 20

   * - field
     - count
     - width
     - bits
   * - correlation sums E, P, L, N, each I and Q
     - 8
     - 19
     - 152
   * - G1, G2
     - 2
     - 10
     - 20
   * - ``mode``, ``frame_bad``
     - 2
     - 1
     - 2
   * - ``code_phase``
     - 1
     - 16
     - 16
   * - ``code_rate``
     - 1
     - 10
     - 10
   * - ``ref_I``, ``ref_Q``
     - 2
     - 6
     - 12
   * - ``lock_count``
     - 1
     - 2
     - 2
   * - ``dec_count``
     - 1
     - 6
     - 6
   * - ``dec_shift``
     - 1
     - 32
     - 32
   * - spare (E [63:60])
     -
     -
     - 4
   * - total
     -
     -
     - 256

The sums are 19-bit two's complement and wrap modulo 2^19.
A code period holds 2,046 samples at ``code_rate`` 0, and the magnitude of a sum is then at most 2046 x 127 = 259,842, below 2^18.
At ``code_rate`` -512 a period stretches to 2,079 samples, so a sum can wrap only for a full-scale input that matches the code in every sample at a code rate below about -280, which is far beyond any clock offset that the loop has to follow.
An all-zero context is an idle channel.

Visit of a tracking channel
---------------------------

A visit with ``mode`` = 1 and a sample (bi, bq) does the following, with G1, G2, ``F = code_phase`` and ``R = code_rate`` as read:

1. Chips: ``c0`` is the current chip bit, ``c1`` the next and ``cm`` the previous (see Gold codes), and ``n = G1.g[9]``.
2. Chip of each word: P uses ``c0``, E uses ``c1`` if F >= 32768 and ``c0`` otherwise, L uses ``cm`` if F < 32768 and ``c0`` otherwise, and N uses ``n``.
3. Sums: each word adds ``v x bi`` to its I sum and ``v x bq`` to its Q sum, v being the value of its chip.
4. Advance: ``total = F + 32768 + R``.
   If total >= 65536, both LFSRs step once and ``F' = total - 65536``, otherwise ``F' = total``.
   R lies in [-512, 511], so a visit steps at most once.
5. Epoch: the visit is an epoch when it steps and G1 is ``10'h3FF`` after the step.
6. A visit that is not an epoch writes back the new sums, G1, G2 and ``F'``, and leaves every other field unchanged.
7. An epoch visit sends the four final sums (this sample included), ``F'``, R, ``ref_I``, ``ref_Q``, ``lock_count``, ``dec_count``, ``dec_shift`` and ``frame_bad`` to the loop unit at t0 + D.
   It writes back all sums as 0, the stepped G1 and G2, ``mode`` = 1, and the loop unit and decoder results (``code_phase``, ``code_rate``, ``ref_I``, ``ref_Q``, ``lock_count``, ``dec_count``, ``dec_shift``, ``frame_bad``).

The sample of a visit is aligned with the half-chip given by the code state and F, so the sample at F = 0 of chip m is half-chip 2m and the sample at F = 32768 is half-chip 2m+1.
From a start with ``code_rate`` 0, the epoch visit is the one that reads chip 1022 with F = 32768, which is half-chip 2045, so each period's sums cover half-chips 0 to 2045.

A visit of a channel with ``mode`` = 0, and every visit in a no-sample sweep, writes back the words as read.

Start, stop and initialization
------------------------------

A channel start (CHAN_START_A or CHAN_START_B) is pending until the lane visits the requested channel in a sweep whose sample has ``sample_index`` equal to the requested ``epoch_index``.
That visit is processed as a tracking visit of the initial state (G1 = ``10'h3FF``, G2 = ``seed``, F = 0, R = 0, every other field 0, ``mode`` = 1), so its sums hold the correlation of this one sample and F' = 32768.
The start visit is never an epoch.
The decoder writes the channel's ID word to 0 in this visit, and the start is no longer pending.
The sample with index ``epoch_index`` is therefore aligned with half-chip 0 of the code, which is the alignment that the search reports.

A channel stop (CHAN_STOP) takes effect at the next visit of the channel, with or without a sample.
The lane writes all four words as 0, no dump is sent, the decoder writes the channel's status word to 0, and the stop is no longer pending.
When a stop and a start of the same channel fall on the same visit, the stop is carried out and the start stays pending until the next sample with the requested index, one code period later.

After the core reset the first sweep of each lane is an initialization sweep.
It reads nothing, takes no sample and writes 0 to all 256 addresses through the normal 16-cycle write path.
``lane_ready`` sets when its last write is done.

From the second sweep on, CONTROL.lane_run of a lane is sampled at its sweep start.
When it is 0 the lane makes no context reads or writes in that sweep, apart from the write-backs still due from the previous sweep.
The lane keeps taking its sample at each sweep start while halted, so ``sample_index`` and the snapshot capture go on and neither buffer flag is set.
Pending starts and stops wait while the lane is halted.
The host context window reaches the lane's SRAMs only while the lane is halted, its write-backs are done and CONTROL.lane_run is 0.

Loop unit
=========

One ``loop_unit`` serves both lanes.
It accepts one dump every two cycles, lane A and lane B alternating, and has a fixed latency that returns its results and the decoder's within the deadline t0+15.
It is clocked through a ``clock_gate`` enabled while any dump is in flight.
``LOOP_GAINS`` and the port's ``tone_loop`` bit of CONTROL are sampled with each dump.

All arithmetic below is exact two's complement. ``A(X) = |X_I| + |X_Q|`` is a 20-bit unsigned value, and ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.

Code loop
---------

::

   D          = A(E) - A(L)                                         21-bit signed
   corr       = clamp(D >>> K_phase, -16384, 16383)
   code_phase = clamp(F' + corr, 0, 65535)
   code_rate  = clamp(R + (D >>> K_rate), -512, 511)

F' is the phase after the lane's advance in the epoch visit.
The correction does not move the code across a chip boundary, and ``code_rate`` carries the phase across chips in later visits.

With K_phase 0 and K_rate 15 at FE_SHIFT 8, four reference-model runs of a clean channel at each amplitude held lock over 8 code periods at chip-rate offsets from -206 to +62 ppm at baseband amplitude 2, -293 to +200 ppm at 12, and -468 to +293 ppm at 125 (``runs/loop_study.rst``); near these ends lock depends on the code and the chip phase.
The range is wider below zero because ``D >>> K_rate`` rounds down, so any negative D lowers ``code_rate`` by at least 1 while raising it needs D of at least 2^K_rate.

DBPSK decision
--------------

::

   dot   = P_I x ref_I + P_Q x ref_Q                                  with the stored ref
   bit   = (dot < 0)
   m     = max(|P_I|, |P_Q|)
   s     = max(0, msb_pos(m) - 4)          msb_pos = index of the highest set bit, 0 for m = 0
   ref_I = P_I >>> s
   ref_Q = P_Q >>> s

The new reference fits 6 signed bits because ``m < 2^(msb_pos + 1)`` bounds both results to [-32, 31].
A received bit 1 is a phase reversal between two code periods.
After a start the stored reference is 0, so the first decision is 0.

Power and lock
--------------

::

   amp(X)     = A(X) >> 4                 always below 2^16
   power(X)   = (amp(X) x amp(X)) >> 20   12-bit unsigned
   pilot      = power(P)
   noise      = power(N)
   detect     = A(P) > (A(N) << lock_shift)
   lock_count = detect ? min(lock_count + 1, 3) : 0
   locked     = (lock_count == 3)          using the new lock_count

Tone loop
---------

When the port's ``tone_loop`` bit is 1 and the channel is ``locked`` after this dump, the port's offset is updated:

::

   cross       = P_Q x ref_I - P_I x ref_Q                           with the stored ref
   err         = (dot < 0) ? -cross : cross
   tone_offset = clamp(tone_offset + (err >>> K_tone), -32768, 32767)

Lane A dumps update ``tone_offset_a`` and lane B dumps ``tone_offset_b``.
Several locked channels of a port each update the offset in their own slot, in slot order.
The front end applies the new offset from its next ADC sample.
``tone_offset`` resets to 0, holds its value while the tone loop is off, and is readable in TONE_OFFSET.

Pipeline
--------

.. list-table:: Loop unit stages (planned)
   :header-rows: 1
   :widths: 15 85

   * - stage
     - work
   * - 1
     - magnitudes ``|X_I|``, ``|X_Q|`` of the four words, products for ``dot`` and ``cross``
   * - 2
     - ``A(X)``, D, ``dot``, ``cross``, ``msb_pos``
   * - 3
     - shifts and clamps of the code loop, ``detect``, ``amp``, bit, reference shift
   * - 4
     - power products, tone offset, ``lock_count``, bit to the decoder
   * - 5 to 6
     - decoder update and CRC check, results word, return to the lane

Stations that the bus plan adds between the lanes and the loop unit are counted in these stages, and the deadline t0+15 holds for every visit.

ID decoder
==========

ID frames follow the flag and frame check sequence of *HDLC Protocol Controller in VHDL with Byte-Parallel CRC-16*, sections 1.1.1 and 1.1.3, with a fixed length and without bit stuffing.
A frame is the flag ``8'h7E``, the 16-bit ID and the 16-bit FCS, sent MSB first at one bit per code period, and frames follow each other with no gap.
The CRC rejects a false flag inside an ID or FCS, so no stuffing is needed.

The FCS is CRC-16 with polynomial x^16 + x^15 + x^2 + 1 (``16'h8005``), initial value 0, no reflection and no final XOR, taken over the two ID bytes, high byte first.
The ``id_decoder`` computes it byte-parallel as in section 2.4 of the same reference, two byte steps from the initial value 0.
For example the CRC of ID ``16'h1234`` is ``16'hECBB`` and of ``16'h0001`` is ``16'h8005``.

At each epoch of a channel, with decision ``bit``, the decoder updates the channel's state:

::

   sh = {dec_shift[30:0], bit}
   if dec_count == 0:
       dec_count = (sh[7:0] == 8'h7E) ? 1 : 0
   else:
       dec_count = dec_count + 1
       if dec_count == 33:
           ID        = sh[31:16]
           FCS       = sh[15:0]
           good      = (crc16(ID) == FCS)
           frame_bad = !good
           dec_count = 0
   dec_shift = sh

``dec_count`` is stored only in the range 0 to 32.
``frame_bad`` changes only at a frame completion.

Results SRAM
------------

The results SRAM (``u_results``, ``sram_1p_256x32``) holds two words per channel, at addresses 2c and 2c + 1, where c = 64 x port + k and port A is 0.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - word
     - bits
     - written
   * - ID (2c)
     - [15:0] ID, [16] ``id_valid`` = 1, [31:17] 0
     - at a good frame completion, and as 0 at a channel start
   * - status (2c + 1)
     - [11:0] pilot, [23:12] noise, [24] ``locked``, [25] ``tracking`` = 1, [26] ``frame_bad``, [31:27] 0
     - at every other epoch, and as 0 at a channel stop

The decoder writes at most one word per visit, in an even cycle (``frame_cycle[0]`` = 0).
The host window uses the odd cycles, so a host access waits at most one cycle.
In frame 0 the decoder and host slots together write 0 to all 256 words, one per cycle.
``ready`` (STATUS bit 0) sets when both lanes' initialization sweeps and this clear are complete, and host reads of the results before ``ready`` return 0.

Acquisition
===========

The ``acquisition`` unit runs one search at a time on one port.
It holds a snapshot SRAM per port (``u_snapshot_a``, ``u_snapshot_b``, ``sram_1p_512x64``) and N correlators in a row between them.

Snapshot
--------

Word w of a snapshot holds samples 4w to 4w+3.
Sample j lies in bits ``[16 x (j mod 4) +: 16]`` as ``{bq[7:0], bi[7:0]}``, with I in the low byte.

A capture stores the next 2,048 consumed samples of the port, writing one word after every fourth sample, and records ``snap_index`` as the ``sample_index`` of sample 0.
The engine keeps one ``snap_index`` per port, reset to 0.
The snapshot holds 2,048 samples and not 2,046 because 2,046 = 4 x 511 + 2 would leave word 511 half written, so a replay would read undefined data into the correlators.
Samples 2,046 and 2,047 fill that word and take no part in the correlation.

Search
------

A SEARCH command gives the port, ``first_seed``, ``code_count`` (1 to 255) and the capture flag.
With capture = 1 the engine captures first and replays once the capture is complete, and with capture = 0 it replays the stored snapshot.
The codes ``first_seed``, ``first_seed`` + 1, and so on (modulo 1024) are searched back to back.

Each code takes ``NUM_PASSES = ceil(2046 / N)`` passes of 512 cycles.
In pass p correlator c tests the hypothesis ``h = N x p + c``, multiplying snapshot sample j by the value of code half-chip ``(h + j) mod 2046`` for j = 0 to 2045.
Hypotheses h >= 2046 in the last pass are ignored.

A data bit can change sign at the code epoch, and that epoch lies inside the snapshot.
Each correlator therefore keeps two sums per component, S1 and S2, each 19-bit signed.
Sample j is added to S2 when ``j >= (2046 - h) mod 2046``, that is from the sample aligned with half-chip 0 onward, and to S1 otherwise (h = 0 puts every sample in S2).
The score of a hypothesis is

::

   score = max(A(S1 + S2), A(S1 - S2))          21-bit unsigned, A(X) = |X_I| + |X_Q|

Without the split a bit change at mid-snapshot cancels the correlation peak.
The score does not change if S1 and S2 are exchanged.

Replay pipeline
---------------

The replay address register sits at the pins of the snapshot being read, and the replay reads one word per cycle.
The latency from the address register to the correlator input registers is exactly 4 cycles on both ports.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - 0
     - replay address register at the snapshot pins, and the ``code_window`` output register
   * - 1
     - SRAM address latch (the macro's access starts)
   * - 2
     - capture registers at the snapshot data pins
   * - 3
     - station at the middle of the correlator row
   * - 4
     - port multiplexer into the input registers of every correlator
   * - 5
     - correlator sums

The code window is generated with the address and travels with the data word through the same registers to every correlator, together with the pass start, pass end and valid flags and a tag (word address and pass).
For pass p and word w the window holds the code bits of half-chips N x p + 4w to N x p + 4w + N + 2 (N + 3 positions, modulo 2046) and an epoch bit for each position, which is 1 where the half-chip is 0.
Correlator c uses window positions c to c+3 for the word's samples 0 to 3, and switches from S1 to S2 at the first sample whose position carries the epoch bit.
An assertion at each correlator input checks that the window's tag equals the word's tag.
Word 511's samples 2 and 3 are masked.

Passes and codes follow each other with no idle cycle, so the first address of pass p + 1 follows the last address of pass p, and the first address of the next code follows the last pass of the previous code.
The correlator bank is clocked through a ``clock_gate`` enabled while a replay is running or the dump chain is draining.
The dump registers and the sums before the wrap have gates of their own (Clock gating).

Dump chain and peak detector
----------------------------

At the end of a pass each correlator moves its four sums into its dump register and starts the next pass from zero.
The dump registers form a chain that shifts into the ``peak_detector`` during the next pass, which takes N cycles out of 512.
The peak detector scores each hypothesis and keeps the best one of the code, the highest score and the lowest h among equal scores.
After the last pass of a code it forms the result

::

   {seed, epoch_index = (snap_index - h_best) mod 2046, score_best}

using the ``snap_index`` of the searched port.
``epoch_index`` is the ``sample_index`` of a sample aligned with half-chip 0 of the code.
It stays valid for any later code period because both indices count modulo 2046, so a channel start with this ``epoch_index`` loads the code in phase however long the search took.

Code i of a search (i = 0, 1, ...) writes slot i mod 2.
Writing a slot whose valid bit is still set sets the overrun flag.
Each result sets ``code_done``, and the last result of the search also sets ``search_done`` and ends ``search_busy``.
The result of a code appears a fixed number of cycles after its last pass ends, so one more code adds exactly ``NUM_PASSES x 512`` cycles to a search.

Host interface
==============

The ``spi_slave`` in the SPI clock domain shifts commands in and read data out.
A completed command's address is held until the next transaction's first edge, and a toggle crosses to the core through a ``sync_cell``.
A write's data is taken from the shift register and the MOSI capture flop, which shift at every further edge, so it holds only until the 49th edge.
That edge comes at least 40 ns after ``write_toggle``, and the core takes the data within about 35 ns (the toggle's 8.68 ns bound and three ``clk`` cycles).
The core performs the write within 8 cycles.
A read sends its address to the core by a toggle at the 17th rising edge.
The core fetches the data within 16 cycles and holds it, and a toggle returns through a ``sync_cell`` in the SPI domain before the data is loaded at the 24th rising edge.
The ``register_file`` holds the registers and serves the results, context and snapshot windows.
Every window target answers a request within 8 cycles, and a target that refuses returns 0 and drops a write.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 29 16 30

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_context_a0``, ``u_context_a1``, ``u_context_b0``, ``u_context_b1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - lane contexts, port A reads and port B writes back 16 cycles later
   * - ``u_snapshot_a``, ``u_snapshot_b``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 2,048 samples, written once per 4 samples during capture or read once per cycle during replay, never both
   * - ``u_results``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - ID and status words, decoder in even cycles and host in odd cycles

The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the BIST inputs to 0 and the bit mask to all ones, and enable the macro only for a read or a write.
Read data leaves the macro after the clock edge.

At the slow corner the clock-to-output delay is 5.3 to 5.6 ns for the two-port macro, 6.4 to 6.7 ns for the 512x64 and 5.0 to 5.4 ns for the results macro.
The period less the setup uncertainty is 8.68 - 0.26 = 8.42 ns, and with the 5% derate the macro alone takes up to 5.88 ns and 7.04 ns of it.
That leaves about 2.5 ns and 1.4 ns for the wire, the setup of the capture register and clock skew, which is not enough for any logic.
Every SRAM output is therefore captured in a register placed at its pins with no logic before it, and each SRAM clock pin is balanced to its capture registers.
All signal pins lie on the macro's bottom edge on Metal2, and the supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` run vertically on Metal4.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 28 34 18 20

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - pad ``clk``
     - 8.68 ns
     - func
   * - ``clk``
     - pad ``clk``, scan shift at 25 MHz
     - 40 ns
     - shift
   * - ``adc_a_dclk``, ``adc_b_dclk``
     - pads, asynchronous to ``clk``
     - 555.52 ns
     - func
   * - ``adc_a_cnv``, ``adc_b_cnv``
     - generated from ``clk`` / 64 at the output pins
     - 555.52 ns
     - func
   * - ``spi_sclk``
     - pad, asynchronous to ``clk``
     - 40 ns minimum
     - func

In mode ``func`` (``test_mode`` = 0) the data clock domains hold only each port's capture register and toggle, and the SPI domain holds the ``spi_slave``.
Every other register is in the ``clk`` domain.
Signals cross between domains only as single-bit toggles or levels through a ``sync_cell``, with multi-bit data held stable by the sender until the toggle has been seen.
These crossings are the only asynchronous paths, and each exception in the constraints gives its reason.

Three ``clock_mux`` instances select, under ``test_mode``, between each data clock or ``spi_sclk`` and the ``clk`` pad.
With ``test_mode`` = 1 every register runs from ``clk``, every ``reset_sync`` is bypassed so that ``rst_n`` drives every reset directly, and the CS_N set of the SPI start flag is held inactive.
Every flip-flop is a scan flip-flop on one of four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``, enabled by ``scan_en``.
No chain ends on the first stage of a synchronizer.
``scan_out[3:0]`` are tied to 0 in the RTL and connected to the chain ends when the chains are stitched.

Mode ``shift`` holds ``test_mode`` = 1 and leaves ``scan_en`` free, with no asynchronous clock groups.
Shift paths and capture paths, the former crossings included, are therefore timed for setup and hold on ``clk`` at 40 ns.

Clock gates are ``clock_gate`` wrappers around ``sg13g2_slgcp_1``.
The 12 gates of release 1.2 have SCE driven by ``scan_en | test_mode``, and the gates added for power (Clock gating) by ``scan_en`` alone.

Clock gating
============

The workload run of release 1.2 (50.41 mW at the typical corner) spends 28.7 mW in the 8,144 flip-flops and 11.1 mW in the clock tree, against about 4 mW in the data logic.
A flip-flop on the free-running clock takes 3.8 to 6.3 uW whether its data changes or not (the lower figures belong to registers with short output wires), and one behind a closed gate 0.3 to 0.6 uW.
Every register bank that holds its value for most cycles in normal operation is therefore clocked through a gate of its own, whose enable is the bank's load condition.
The gates below are added to the 12 of release 1.2 (correlator bank, each front end's DSP registers, the loop unit's pipeline and its lanes).
Load share is the bank's flip-flop power on that run, and changes is the highest rate of change of any of its bits, per ``clk`` cycle.
Each enable is given by the RTL signals that form it.

.. list-table:: Gated banks
   :header-rows: 1
   :widths: 24 30 8 9 9 20

   * - gate
     - registers
     - flops
     - mW
     - changes
     - enable
   * - ``u_register_file.u_tone_word_a_gate``, ``_b_gate``
     - ``tone_word_a``, ``tone_word_b``
     - 2 x 32
     - 0.316
     - 0
     - ``register_write`` with ``index`` TONE_WORD_A or _B
   * - ``u_register_file.u_loop_gains_gate``
     - ``loop_gains``
     - 14
     - 0.069
     - 0
     - ``register_write`` with ``index`` LOOP_GAINS
   * - ``u_register_file.u_start_a_gate``, ``_b_gate``
     - ``start_channel_x``, ``start_seed_x``, ``start_epoch_x``
     - 2 x 27
     - 0.266
     - 0
     - ``register_write`` with ``index`` CHAN_START_x and ``!start_pending_x``
   * - ``u_register_file.u_search_gate``
     - ``search_seed``, ``search_count``, ``search_port``, ``search_capture``
     - 20
     - 0.089
     - 0
     - ``register_write`` with ``index`` SEARCH and ``!search_busy``
   * - ``u_register_file.u_settings_gate``
     - ``control``, ``fe_shift``, ``irq_enable``, ``stop_channel``
     - 22
     - 0.106
     - 0
     - ``register_write`` (each register keeps its own select)
   * - ``u_register_file.u_request_gate``
     - ``request_write``, ``request_address``, ``request_data``
     - 48
     - 0.189
     - 0.28%
     - ``state`` IDLE with ``write_pending`` or ``read_pending``
   * - ``u_register_file.u_read_data_gate``
     - ``read_data``
     - 32
     - 0.150
     - 0.02%
     - ``!request_write`` with ``state`` EXECUTE and ``!window_start``, or ``state`` WAIT and ``window_done``
   * - ``u_snapshot_port_x.u_read_gate``
     - ``read_word`` (at the SRAM pins)
     - 2 x 64
     - 0.693
     - 0, 18%
     - ``sram_en`` delayed by one cycle
   * - ``u_snapshot_port_x.u_station_gate``
     - ``station_word`` (in the station column)
     - 2 x 64
     - 0.665
     - 0, 18%
     - ``sram_en`` delayed by two cycles
   * - ``u_acquisition.u_write_data_gate``
     - ``write_data``
     - 64
     - 0.279
     - 0.07%
     - ``host_write`` or ``sample_strobe``
   * - ``u_acquisition.u_host_gate``
     - ``host_port``, ``host_address``, ``host_half``, ``host_we``, ``host_data``
     - 44
     - 0.193
     - 0.13%
     - ``host_start``
   * - ``u_acquisition.u_host_read_gate``
     - ``snap_rdata``
     - 32
     - 0.158
     - 0
     - the D input of ``snap_done`` (``snap_req`` or ``host_step`` = 3)
   * - ``u_acquisition.u_capture_gate``
     - ``sample_value``, ``sample_number``, ``capture_count``, ``snap_index``, ``snap_index_a``, ``snap_index_b``, ``snap_port``
     - 72
     - 0.322
     - 0.39%
     - ``capture_busy``, ``sample_strobe`` or ``search_accept``
   * - ``u_peak_detector.u_pipeline_gate``
     - ``plus_*1``, ``minus_*1``, ``amplitude_*2``, ``score3``, ``hypothesis3``, ``best_score``, ``best_hypothesis``
     - 185
     - 0.883
     - 0.75%
     - ``entry_valid``, ``valid1``, ``valid2`` or ``valid3``
   * - ``u_peak_detector.u_result_gate``
     - ``result0_*``, ``result1_*``, ``result_seed``, ``result_slot``
     - 117
     - 0.538
     - 0
     - ``search_start``, ``best_done``, ``result0_read`` or ``result1_read``
   * - ``u_code_window.u_prepare_gate``
     - ``start_g1``, ``start_g2``, ``start_parity``, ``code_seed``, ``prepare_pass``, ``advance_left``, ``filling``, ``fill_*``
     - 85
     - 0.374
     - 0.50%
     - ``start`` (a search without capture, or the end of a capture), ``pass_begins``, ``advance_left`` not 0, or ``filling``
   * - ``u_acquisition.u_dump_gate``
     - every correlator's ``dump_out``
     - 912
     - 1.530
     - 0.42%
     - ``dump_load`` or ``drain_active``
   * - ``u_correlator.u_wrap_gate``, one per correlator
     - ``before_wrap_i``, ``before_wrap_q``
     - 12 x 38
     - 0.663
     - 0.04%
     - ``input_valid & take_wrap`` (the first wrap of a pass)
   * - ``u_lane_x.u_start_gate``
     - ``start_channel_q``, ``start_seed_q``, ``start_epoch_q``
     - 2 x 27
     - 0.266
     - 0
     - ``start_go & ~start_pending`` with ``start_epoch`` in range
   * - ``u_lane_x.u_sweep_gate``
     - ``sweep_i``, ``sweep_q``, ``sweep_index``, ``sample_index``, ``accumulate_i``, ``accumulate_q``
     - 2 x 54
     - 0.409
     - 0.39%
     - ``bb_valid``, or ``address_3`` = 0
   * - ``u_lane_x.u_window_gate``
     - ``window_address``, ``window_data``, ``window_half``, ``window_write``
     - 2 x 42
     - 0.358
     - 0.06%
     - ``window_start``
   * - ``u_id_decoder.u_read_gate``
     - ``read_data``
     - 32
     - 0.159
     - 0.02%
     - ``read_phase[2]``
   * - ``u_id_decoder.u_write_data_gate``
     - ``sram_wdata``
     - 32
     - 0.158
     - 0.02%
     - ``!initializing & !host_slot & (write_id | write_status)``
   * - ``u_front_end_x.u_entry_gate``
     - ``entry_0``, ``entry_1``, ``bb_i``, ``bb_q``
     - 2 x 48
     - 0.363
     - 0.18%
     - ``store`` or ``read_point``

Together these banks hold 2,883 flip-flops and took 9.2 mW.
1,515 of them were on the free-running clock, and the dump chain and the wrap registers (1,368) were behind the correlator bank gate, which is open for the whole replay.
Their gates take the clock from ``clk`` with an enable that implies the bank's.
With a closed gate's flip-flop at 0.5 uW, the flip-flops alone would bring the chip to 42.7 mW, and to about 43.1 mW with snapshot port B's gates open in the 78% of the workload that replays it.
The leaf buffers behind the new gates (1,107 leaves take 6.2 mW, and the new gates hold 18.6% of the sinks) take up to 1.2 mW more off, and the 43 gate cells add a little, so the chip is expected between 41 and 43 mW on the same workload.
The lanes' context pipeline (``word_q``, 1,664 flip-flops, 9.5 mW) is left on the free-running clock, because a lane visits one context in every cycle while it runs.
Single flags, pulses, synchronizers, the read acknowledge and the small state registers stay ungated.

A gate's enable is a register output or a shallow function of registers of the ``clk`` domain.
The gate's latch is transparent while ``clk`` is low, so the enable must settle before the rising edge at the gate's clock pin, which arrives earlier than the edge at the bank by the delay of the tree below the gate (about 0.5 ns).
A register whose load condition also selects between several values keeps that select as a multiplexer behind the gate.
A register that used to load every cycle (the snapshot read words, the peak detector's pipeline, the decoder's read data) is loaded only when its consumer will read it, and its value at other times is free.
Each new gate's SCE is ``scan_en``, so every gated register shifts on every ``clk`` edge, and in a capture cycle (``scan_en`` = 0) it loads only where its enable is true, as in normal operation.
Scan capture therefore tests the enables and the holding that replaced the enable multiplexers.
With ``test_mode`` = 1 and ``scan_en`` = 0 the new gates work as in mode ``func``, so a register that must hold between two loads, such as the register file's read data in an SPI read, also holds in test mode.
The 12 gates of release 1.2 are open whenever ``test_mode`` = 1, as before.
Gated registers keep their asynchronous reset, so a reset clears them with the gate closed, and no enable is true in the first cycle after a reset.

The clock tree is built with each gate as a sink of the top tree, placed by the placer beside the bank that it drives, and with a subtree of its own below it.
The tree builder balances the gated subtrees against the free-running leaves.
Leaves drive at most eight clock pins, the library's fanout limit, and each leaf cluster spans at most 200 um.
A gated bank's registers lie thinner than the free-running ones, and with the tree builder's own span a third of the leaves drove only four or five pins.
With 200 um the tree of the gated design has about 1,400 leaves and 1,830 cells, and its gates' clock pins lie 0.45 to 1.1 ns ahead of their registers, which the enables' setup at the gates must allow for (``runs/r25_power_and_cells.rst``).

Resets
======

``rst_n`` is asynchronous and active low.
Each domain is reset on its own path:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - domain
     - registers
     - assertion
     - release
   * - core (``clk``)
     - every core register
     - asynchronous, as ``rst_n`` falls
     - ``reset_sync`` on ``clk``, at the second rising ``clk`` edge after ``rst_n`` rises
   * - ADC A, ADC B (data clocks)
     - capture register and toggle of the port
     - asynchronous, from the core reset
     - ``reset_sync`` on the data clock, at the second rising data clock edge after the core release
   * - SPI (``spi_sclk``)
     - the ``spi_slave``, including the command register
     - asynchronous, directly from ``rst_n``
     - asynchronous, as ``rst_n`` rises
   * - SPI start flag
     - the one flop that marks the first edge of a transaction
     - asynchronous, while ``rst_n`` is low or ``spi_cs_n`` is high
     - on the falling ``spi_sclk`` edge after the first rising edge, recovery and removal timed against that falling edge

The SPI domain is released without a synchronizer because SCLK is idle while CS_N is high, so no edge would clock one.
The host keeps CS_N high around the release, and the first SCLK edge of a transaction comes long after it.
The convert clocks stop while the core is in reset and the ADCs send no data clock without them, so the ADC domains come out of reset only after the core.

The release order is SPI, then the core within 2 ``clk`` periods, then ADC A and ADC B in either order once their data clocks have resumed.
While only the ADC domains are in reset the core runs, receives no samples and sweeps without samples.
While the bit counter is held by CS_N, the command register, the toggles and the core keep their state, so a write already completed is still performed.

``rst_n`` must stay low for at least 100 ns.
The control registers and valid flags are cleared by the asynchronous assertion, so the length only has to cover the pad and the reset trees, and 100 ns is more than 11 ``clk`` periods.
The data registers behind them have no reset: 3,115 of the 8,169 flip-flops of revision 2, all in the acquisition unit (the snapshot read and station words, and correlator, peak detector and code-window data).
``clk`` must run for the core release.
The SRAM contents are not cleared by the reset, and the initialization sweeps and the results clear of frame 0 provide defined contexts and results.
The snapshots are not cleared.

Floorplan
=========

The core is 1,632.96 um square (2,666,558 um2), fixed at RTL freeze from the first synthesis of the full design at 52% utilization, counting standard cells and macros over the core area.
The die is 2,359 um square (5,564,881 um2) as sawn.
From its edge inwards come the kit's seal ring in a band of 70 um, a 70 um bond pad in front of every pad cell, the pad ring of 180 um pads and corners, and a gap of about 43 um to the core, which holds the core supply ring.
The 18 pads of an edge stand at a pitch of 95.5 um, rounded to the 1 um pad site.
Release 1.0 had a die of 2,117 um square with the pads on its edge, no bond pads and the seal ring outside it.

The northeast 300 x 300 um of the core is kept out.
It holds no cells and no Metal1 to Metal5, and only the TopMetal1 and TopMetal2 supply straps cross it.
A placement blockage, routing obstructions on Metal1 to Metal5 and rows that end at its west side keep it clear.

Macros
------

Each port's memories lie along its own pad edge, flush with it, and each SRAM's pin edge faces the logic it serves.
The context pairs stand 60 um above the south edge, and the 100 um channel between the two halves of each pair, which their pins face, holds the lane's context registers.
Snapshot A stands on the west edge 40 um above its contexts, with its pins up, and snapshot B on the east edge 40 um below the kept-out corner, with its pins down, so the two pin edges face each other across a band of 432 um.
The results SRAM stands on the north edge 10 um west of the kept-out corner, with its pins down.

.. list-table:: Macro placement (core coordinates of the lower left corner, um)
   :header-rows: 1
   :widths: 30 20 20 30

   * - macro
     - x
     - y
     - orientation, pin edge
   * - context A0, A1
     - 0
     - 60.48, 298.62
     - MX and R0, pins facing each other
   * - context B0, B1
     - 929.76
     - 60.48, 298.62
     - R180 and MY, pins facing each other
   * - snapshot A
     - 0
     - 476.28
     - MX, pins up at y 667.6
   * - snapshot B
     - 848.16
     - 1,099.98
     - R0, pins down
   * - results SRAM
     - 906.24
     - 1,512.00
     - R0, pins down

Placement regions
-----------------

Global placement is bound by regions that follow the data flow (``flow/regions.tcl``).
Each region's members are found by name pattern or by walking from a macro's pins, together with the logic cells within four levels in front of its registers that drive no other region's registers.
A correlator's region takes 32 levels, which holds the whole of its adders, some twenty levels deep, beside its sum registers.
Every box is drawn from the placed macros and the core and sized from its members' area, at 55% for the row and the front ends and 50% for the column at the middle of the row; the correlator slots, fixed by the row, are 66% full, so global placement runs at a target density of 0.68.
The regions shape global placement only, and are removed before legalization, so that the clock tree and the repair can place buffers inside them.

.. list-table:: Regions (core coordinates, um, for the netlist at RTL freeze plus the changes listed below)
   :header-rows: 1
   :widths: 34 22 22 22

   * - region
     - x
     - y
     - members
   * - correlators 0 to 5, west to east
     - 0 to 725, slots of 111 um, 12 um apart
     - 717 to 1,051
     - about 1,250 cells each
   * - code window, its pipeline and the search control
     - 737 to 896
     - 717 to 833 and 935 to 1,051
     - 767 cells
   * - stations of port A, then of port B
     - 737 to 896
     - 833 to 884, 884 to 935
     - 64 registers each
   * - correlators 6 to 11, west to east
     - 908 to 1,633
     - 717 to 1,051
     - about 1,250 cells each
   * - snapshot A address and capture registers
     - 0 to 784
     - 678 to 693
     - 105 cells
   * - snapshot B address and capture registers
     - 848 to 1,633
     - 1,075 to 1,090
     - 103 cells
   * - registers at the results SRAM's pins
     - 906 to 1,323
     - 1,472 to 1,502
     - 238 cells
   * - lane A context registers
     - 0 to 703
     - 208 to 289
     - 494 cells
   * - lane B context registers
     - 930 to 1,633
     - 208 to 289
     - 497 cells
   * - front end A
     - 0 to 326
     - 1,112 to 1,303
     - 1,785 cells
   * - front end B
     - 1,342 to 1,633
     - 446 to 658
     - 1,763 cells

The correlator row fills the band between the two pin strips, with twice the channel gap at its long edges, where the replay words turn from the strips into the row.
Correlator c + 1 dumps into correlator c, so the dump chain runs from east to west and leaves correlator 0 at the west end.
Front end A lies at the west edge above the row and front end B at the east edge below it, each beside the middle of its ADC data pads, which the snapshots and contexts leave free.
The channel of 40 um between context A1 and snapshot A has a soft blockage, since logic placed there crowded its mouths in global routing.

::

   north  FE A    [ results SRAM, pins down ]         (kept out)
                            [ snapshot B, pins down           ]
          c0 c1 c2 c3 c4 c5 | window, stations | c6 c7 c8 c9 c10 c11
          [ snapshot A, pins up     ]                    FE B
          [ context A1, pins down ]       [ context B1, pins down ]
             lane A context registers        lane B context registers
          [ context A0, pins up   ]       [ context B0, pins up   ]
   south

The long crossings are the two 64-bit replay buses, the code window along the row, the dump chain, the path from the decoder to the results SRAM, the tone offsets back to the front ends, and front end A to lane A and snapshot A.
The bus plan gives each one's length, layers, stations and repeaters as measured on the final layout.

Power grid
----------

The core ring lies in the gap between the pads and the core, VDD outside and VSS inside, on TopMetal2 along the north and south edges and TopMetal1 along the west and east edges, 10 um wide and 5 um apart.
TopMetal1 straps of 6 um and TopMetal2 straps of 4 um cross the core at a pitch of 75.6 um, and Metal5 straps at 25 um join the SRAMs' Metal4 supply pins.
Each of the 12 core supply pads joins its own ring by straps inside its width, from the pad's supply rail to the ring: VDD straps on the pad's TopMetal2 pin, VSS straps on the layer that crosses the VDD ring without touching it, TopMetal2 on the west and east edges and TopMetal1 on the north and south ones.
Every strap keeps 5 um from each other shape of its layer, the TopMetal2 wide-line spacing (TM2.bR), so a grid stripe that ends on the ring inside a pad's width splits its straps.
The drop analysis is fed at each pad, on its strap.

Sizes and margins
=================

.. list-table:: Cell budget at N = 16 (planned)
   :header-rows: 1
   :widths: 40 15 20 25

   * - unit
     - instances
     - cells each
     - cells
   * - ``front_end``
     - 2
     - 2,500
     - 5,000
   * - ``tracking_lane``
     - 2
     - 2,000
     - 4,000
   * - ``acquisition`` (16 correlators of about 700)
     - 1
     - 12,900
     - 12,900
   * - ``loop_unit``
     - 1
     - 4,500
     - 4,500
   * - ``id_decoder``
     - 1
     - 1,500
     - 1,500
   * - ``host_interface``
     - 1
     - 2,000
     - 2,000
   * - ``clock_reset``
     - 1
     - 300
     - 300
   * - total before buffering
     -
     -
     - 30,200

Buffering and clock tree bring the total to about 32,000 cells.
``NUM_CORRELATORS`` is the sizing parameter and may be 12 to 24.
After the first synthesis it is set to the value that brings the chip nearest 32,000 cells, about 700 cells per correlator.
The search time of one code is then ``ceil(2046 / N) x 512`` cycles, and the search-time goal is locked at that figure for the chosen N.

.. list-table:: Search time of one code
   :header-rows: 1
   :widths: 10 20 20 50

   * - N
     - passes
     - cycles
     - time at 115.2 MHz
   * - 12
     - 171
     - 87,552
     - 760 us
   * - 14
     - 147
     - 75,264
     - 653 us
   * - 16
     - 128
     - 65,536
     - 569 us (planned)
   * - 18
     - 114
     - 58,368
     - 507 us
   * - 20
     - 103
     - 52,736
     - 458 us
   * - 22
     - 93
     - 47,616
     - 413 us
   * - 24
     - 86
     - 44,032
     - 382 us

.. list-table:: Margins
   :header-rows: 1
   :widths: 30 40 30

   * - item
     - budget
     - margin
   * - context write-back
     - write 16 cycles after read, next read 256 cycles after read
     - 240 cycles
   * - loop and decoder results
     - dump at t0 + 7, needed by t0 + 15
     - 8 cycles of pipeline
   * - sweep
     - 256 reads in 256 cycles
     - none, one cycle of sample jitter absorbed by the elastic buffer
   * - results SRAM
     - at most 128 decoder writes in 128 even cycles per frame
     - host waits at most 1 cycle
   * - dump chain
     - N <= 24 shifts in a 512-cycle pass
     - 488 cycles
   * - SPI read turnaround
     - crossing, fetch and return within 8 SCLK periods (320 ns at 25 MHz)
     - about 60 ns
   * - MISO
     - launch on a rising edge, host setup 20 ns before the next
     - 20 ns for the clock path, output pad and 10 pF
   * - ADC data
     - data valid 250 ns after the launching edge, captured one 555.52 ns period later
     - about 300 ns for the pad and setup
   * - SRAM outputs
     - 8.42 ns less the derated clock-to-output delay
     - 2.5 ns (context), 1.4 ns (snapshot), 2.7 ns (results)

RTL freeze
==========

The RTL is frozen at commit ``c1d2dc1`` with ``NUM_CORRELATORS`` = 12.
The outline derived from that netlist is fixed: a core of 1,632.96 um square (2,666,558 um2) with 18 pads on
each edge. The die was 2,117 um square (4,481,689 um2) at the freeze and became 2,359 um square in release
1.1, to hold the bond pads and the seal ring inside its edge.
A later change of the RTL needs a reason from a report, a review or a failing test.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - ``decision_noise`` in the loop unit is ``pilot_power`` itself, not a register of its own
     - The register loaded ``power`` on the pipeline clock with the same reset as ``pilot_power``, so it only repeated it (equivalence report of the RTL comparison).
   * - the lanes' stage flags ``valid_q``, ``epoch_q``, ``start_q`` and ``stop_q`` are packed vectors
     - Sign-off's RTL comparison numbers an unpacked array's bits from 0 while synthesis keeps the stage numbers, so 780 registers paired with the wrong stage and the lanes and decoder had to be left out of the comparison. Packed, every stage pairs by name.
   * - 43 clock gates on register banks that hold their value for most cycles, with four flags in the snapshot ports that time the read and station gates (Clock gating)
     - Sign-off's power report of release 1.2 on the workload run: 28.7 of 50.4 mW in the flip-flops, 1,515 flip-flops on the free-running clock in banks whose outputs change in under 2% of cycles, and 1,368 more behind the correlator bank gate that load only at a dump or a code wrap.

Revision 1
==========

Revision 1 adds a lock-loss interrupt, a register that names the channel, and a revision number in ID.
It is made as a functional ECO on the routed database of release 1.3, which stays as it is and stays signed off.
The RTL change is a patch in ``eco/``, applied by make to a copy of the sources, so the frozen RTL still builds revision 0.
The registers seen by the host are given in the interface description (registers IRQ_STATUS, IRQ_ENABLE, LOCK_LOST and ID, and Concurrent requests).

.. list-table:: Revision 1 against revision 0
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - revision 0 (releases 1.0 to 1.3)
     - revision 1
   * - ID
     - ``0x0C4D0100``
     - ``0x0C4D0101``, bits 7:0 the revision
   * - IRQ_STATUS, IRQ_ENABLE
     - bits 2:0
     - bits 3:0, bit 3 ``lock_lost``
   * - LOCK_LOST (``0x0014``)
     - unmapped, reads 0
     - first lost channel, loss count, valid, cleared by a read
   * - loop unit
     - ``decision_locked`` with each decision
     - also ``decision_lost``, old ``lock_count`` 3 and new below 3
   * - flip-flops
     - 8,148
     - 8,169 (3 in the loop unit, 18 in the register file)

Loss detection
--------------

A loss is found in the loop unit, which alone sees the old and the new ``lock_count`` of a dump.
In step 1, beside ``return_lock``, the flag ``lost`` is loaded with ``lock_count == 3`` and not ``detect``.
Since the new count is ``min(lock_count + 1, 3)`` on a detect and 0 otherwise, this is exactly old ``lock_count`` 3 and new ``lock_count`` below 3.
The flag travels with the decision on the pipeline clock, ``lost`` in step 2, ``lost_held`` in step 3 and ``decision_lost`` in step 4, so it arrives with ``decision_valid``, ``decision_port`` and ``decision_locked``.

Only an epoch visit of a tracking channel makes a dump.
A stop visit writes a zero context and a start visit writes a new one with ``lock_count`` 0, and neither makes a dump, so a channel stop or a restart is never a loss.
A stop or start request takes effect at the channel's next visit, 256 cycles after the visit whose dump is in flight, so a loss whose dump is in flight when the request is written is reported.

Event path to the register file
-------------------------------

In step 4 the ID decoder holds the slot's ``port`` and ``channel`` in registers, and ``decision_valid`` equals its ``visit_valid`` and ``epoch`` (an assertion in the decoder checks this).
The loss event is ``decision_valid`` and ``decision_lost``, and its channel is ``{port, channel}`` of the decoder.
Both go to the register file in the same ``clk`` domain with no station.
On the 1.3 layout the decoder's port and channel registers stand 0.63 to 0.75 mm (Manhattan) from the register file's IRQ registers, and ``valid[4]`` of the loop unit, which gives ``decision_valid``, stands 1.22 mm from them beside the loop unit's pipeline gate.
At the slow corner a repeated wire of 1.22 mm takes about 1.4 ns, against a period of 8.68 ns less 0.26 ns uncertainty, and the longest crossing of release 1.3 (1.8 mm) kept 6 ns of slack, so one cycle is enough.
The event reaches LOCK_LOST and IRQ_STATUS.lock_lost one cycle after step 4, and ``irq`` one cycle later.

Registers and clocks
--------------------

.. list-table:: New flip-flops
   :header-rows: 1
   :widths: 30 10 30 30

   * - register
     - bits
     - clock
     - reset
   * - loop unit ``lost``, ``lost_held``, ``decision_lost``
     - 3
     - ``pipeline_clk``, the loop unit's dump gate
     - core reset, 0
   * - register file ``irq_status[3]``
     - 1
     - ``clk``, beside ``irq_status[2:0]``
     - core reset, 0
   * - register file ``irq_enable[3]``
     - 1
     - ``settings_clk``, the settings gate, beside ``irq_enable[2:0]``
     - core reset, 0
   * - register file ``lock_lost_valid``, ``lock_lost_count``, ``lock_lost_first``
     - 16
     - ``clk``
     - core reset, 0

LOCK_LOST is on the free-running clock, because it changes on a loss or a read and a gate of its own would cost a cell and a tree branch for 16 registers.
Every new register is a scan flip-flop on one of the four chains, inserted next to the chain segment that passes nearest to it, with each chain taking its share so that the chains stay within one flip-flop of each other (2,043, 2,042, 2,042 and 2,042).

Races
-----

A read of LOCK_LOST returns the register as it was before the read cycle, and the register is cleared in that cycle unless a loss arrives in it.
A loss in the read cycle is then the first loss of the next interval (``valid`` = 1, ``count`` = 1, its channel).
Losses come at most one every two cycles, because the loop unit takes one dump every two cycles, lane A and lane B alternating, so two losses never meet in one cycle.
The count saturates at 255 and the channel is that of the first loss since the last read.

ECO flow
--------

The ECO starts from the routed database of release 1.3, and no cell of it moves.

1. The patched copy is synthesized with the frozen synthesis script.
2. The netlists of revision 0 and revision 1 are compared by register name.
   A register that is new, or whose next-state function differs, is edited in.
   Its fan-in cone is copied gate by gate back to nets whose function already exists in the routed database, found by simulating both netlists on the same random values at matching registers, ports and macro outputs.
   Gates of the old cones that no longer drive anything are removed.
3. The filler cells are removed, every cell of release 1.3 is locked, and the new cells are legalized into the free sites near the pins that they join.
4. The new flip-flops are scan flip-flops, inserted after the usable chain flip-flop nearest to them, each chain taking its share of them nearest pairs first.
   A link between two core-clock flip-flops is usable, so no chain changes clock at a new link and no synchronizer stage is parted from the next one.
   The chain description, the STIL flush test and the scan hand-off are rebuilt from the new chains.
5. A new clock pin joins the nearest leaf of its own tree that drives flip-flops and fewer than eight pins within 100 um, or else a new leaf buffer beside it, a copy of the nearest leaf's buffer on the nearest net of the tree with room.
   The new scan enable and reset pins join their buffer trees in the same way within 150 um.
6. Global and detailed routing run incrementally, keeping the wires of untouched nets, and slew, load and fanout are repaired on the new nets with the cells of release 1.3 held at their sizes.
7. Setup and hold are repaired in one round on sign-off's extraction of that layout, again with the cells of release 1.3 held, and only the nets whose pins change are routed again.
8. Extraction, fill, seal ring and GDS are those of the frozen flow.

Tape-out base
=============

The tape-out base is revision 1 with decoupling cells and spare cells in the sites that hold filler.
It changes no logic: function, ID (``0x0C4D0101``), pins, pad ring, outline, floorplan, grid and clock trees stay as revision 1 built them, and no cell of revision 1 moves.
The stages run on revision 1's final database and find every object by query.
One leaf buffer of revision 1 takes its clock from another net of its tree (Clock tree margin, below), and that is the only change to an existing cell's connections.

Switched capacitance
--------------------

At the workload, sign-off reads 38.91 mW at the typical corner (run r35).
At 1.2 V and 115.2 MHz the capacitance switched in each cycle is P / (V\ :sup:`2` f) = 38.91 mW / (1.44 V\ :sup:`2` x 115.2 MHz) = 234.6 pF, and the charge drawn from the core rail in each cycle is 281 pC.
Most of it is drawn within a few hundred picoseconds of the rising edge of ``clk``, when the registers and the clock trees switch.

Decoupling cells
----------------

The kit has two decoupling cells, ``sg13g2_decap_4`` and ``sg13g2_decap_8``.
In the kit's cell netlists (sg13g2_stdcell, schematic views) each is one NMOS and one PMOS transistor of the low-voltage device, with gate length 1 um, whose gate is tied to the opposite rail.

.. list-table:: Decoupling cells
   :header-rows: 1
   :widths: 18 12 24 12 11 11 12

   * - cell
     - width
     - devices (W x L)
     - gate area
     - C slow
     - C typical
     - C per area, slow
   * - ``sg13g2_decap_4``
     - 1.92 um
     - NMOS 0.42 x 1.0, PMOS 1.0 x 1.0 um
     - 1.42 um\ :sup:`2`
     - 17.3 fF
     - 17.9 fF
     - 2.39 fF/um\ :sup:`2`
   * - ``sg13g2_decap_8``
     - 3.36 um
     - NMOS 0.84 x 1.0, PMOS 2.0 x 1.0 um (two fingers each)
     - 2.84 um\ :sup:`2`
     - 34.3 fF
     - 35.5 fF
     - 2.70 fF/um\ :sup:`2`

The capacitance is the small-signal capacitance between the rails at 115.2 MHz, simulated on the cell netlist with the kit's MOS models (SG13G2 device library, PSP 103.6 low-voltage MOS models) at the slow corner (1.08 V) and the typical corner (1.2 V) by ``scripts/decap_capacitance.py``.
The oxide capacitance alone gives an upper bound: the models' electrical oxide thickness is 2.24 nm (NMOS) and 1.97 nm (PMOS), so C\ :sub:`ox` is 15.4 and 17.5 fF/um\ :sup:`2`, and ``sg13g2_decap_4`` holds at most 24 fF.
The simulated value is lower because of the depletion of the gate and the channel's shortening at its ends.
The plan uses the slow-corner values.

The plan counts no intrinsic capacitance: neither the cells that do not switch in a cycle, nor the wells' junctions, nor the SRAMs' own.
They add to the decap's charge store and are left as margin.

Of revision 1's core, 856,112 um\ :sup:`2` (32.1%) hold filler.
The wider cell has more capacitance per area, so each free gap takes ``sg13g2_decap_8`` cells first and ``sg13g2_decap_4`` in what remains, and filler only in gaps below four sites.
A trial that filled every gap of revision 1 so, without the site rule below, placed 60,021 ``sg13g2_decap_8`` and 6,685 ``sg13g2_decap_4`` cells, 2,174 pF at the slow corner, 9.3 times the switched capacitance.
The base reaches somewhat less, since the spares and the free sites beside them take about 12,000 um\ :sup:`2`.
If the grid gave no charge during the edge, the switched charge would move the rail by V / (1 + C\ :sub:`decap` / C\ :sub:`switched`).
The plan aims at a ratio of at least 9, which keeps that step within 10% of 1.2 V from the decap alone, before any intrinsic capacitance.

The current steps where many registers switch together and where logic starts at once, so these regions matter most:

* the clock-gated banks, within 20 um of a register whose clock passes a clock gate (the 55 gates open and close whole banks from one cycle to the next),
* the correlator row and the acquisition engine, whose gates open when a search starts,
* the rows beside each SRAM, within 30 um of its outline, where its supply pins join the grid through the Metal5 straps.

Every free site that passes the site rule takes decap, in these regions and in the rest of the core.
The report of the spares and decap gives the capacitance in each region against the switched capacitance of the cells in it, from sign-off's power of each instance.

Metal1 rule M1.b
----------------

The flow has placed plain filler since release 1.0, because decap placed as filler was taken to break the kit's Metal1 space and notch rule M1.b (0.18 um).
No run of the project ever placed decap, so no marker showed the cause.
A trial on revision 1's routed database put decap into every free gap (60,021 ``sg13g2_decap_8`` and 6,685 ``sg13g2_decap_4``) after routing, streamed the GDS and ran the kit's Metal1 rules on it: M1.a, M1.b, M1.e, M1.f, M1.g and M1.i gave no marker.
Signal routing starts on Metal2 in this flow, so the only signal shapes on Metal1 are the Metal1 pads of the Via1 stacks that land on cell pins, and they stay inside the cells whose pins they reach.
The decap's own Metal1 fingers (0.25 to 0.94 um wide) are legal against every neighbour that the library lets abut.
M1.b can therefore only break where a signal shape on Metal1 lies within 0.18 um of a decap finger, which is the case the stock flow meets when it routes Metal1 first and places decap afterwards.
The base keeps the decap, and guards against that case with the site rule below instead of leaving it to the router.

Site rule
---------

A new cell may go where the sites of a row hold only filler, and where every Metal1 shape of the cell, grown by 0.22 um, touches no Metal1 shape of a signal net.
0.22 um is the kit's Metal1 space for a line over 0.3 um wide, the widest case that a decap finger meets, so it covers M1.b (0.18 um) as well.
The signal shapes are the wires, the router's patches and the Metal1 pads of every via, including those that reach a neighbour's pin.
A spare or tie cell also needs its pins reached from Metal2.
Of the free places within 150 um of an island's centre, the stage takes the one nearest to the cell's target (the island's centre, for the flop the pin of its clock leaf and for the clock gate the flop), where each net whose Metal2 lies within 0.22 um of one of the cell's pins counts as 40 um of distance.
Those nets alone make way in the routing session, and every other net is held.
The rows already stop 10 um short of each SRAM (the halo) and at the west side of the kept-out corner, and the pad ring lies outside the core, so no site there exists.
The stage checks all three again, and refuses a cell that would enter any of them.
Sites that hold a cell of revision 1 are never used.

Spare cells
-----------

The base holds 429 spare cells, 1% of revision 1's 43,705 placed cells, in 33 islands of 13, each within 150 um of its island's centre.
Each spare and tie cell keeps two free sites on either side, which take filler, so that an island's pins are not packed into one pocket: a trial that packed them left the router unable to lead two tie nets out of one island with every other net held.
The islands are shared out by the units' cell counts in revision 1, and each unit's islands stand at the centres of its cells (k-means over the cells' positions), so a unit that is denser in one part gets its islands there.

.. list-table:: Spare islands by unit
   :header-rows: 1
   :widths: 46 18 12

   * - unit
     - cells in revision 1
     - islands
   * - correlator row and acquisition engine
     - 17,620
     - 18
   * - register file and loop unit
     - 4,291
     - 4
   * - tracking lane A
     - 3,071
     - 3
   * - tracking lane B
     - 3,159
     - 3
   * - front end A
     - 2,383
     - 2
   * - front end B
     - 2,415
     - 2
   * - ID decoder
     - 450
     - 1

Each island holds what a metal-only fix usually needs.

.. list-table:: Cells of one island
   :header-rows: 1
   :widths: 30 10 20 40

   * - cell
     - count
     - inputs tied
     - use
   * - ``sg13g2_inv_1``
     - 2
     - 2
     - polarity, small delay
   * - ``sg13g2_nand2_1``
     - 2
     - 4
     - gating, next-state terms
   * - ``sg13g2_nor2_1``
     - 2
     - 4
     - gating, next-state terms
   * - ``sg13g2_a21oi_1``
     - 1
     - 3
     - set or clear term of a register
   * - ``sg13g2_o21ai_1``
     - 1
     - 3
     - set or clear term of a register
   * - ``sg13g2_mux2_1``
     - 1
     - 3
     - select, load enable
   * - ``sg13g2_xor2_1``
     - 1
     - 2
     - inversion under control, parity
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - a long connection, a new clock leaf
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 4 (``CLK`` from the island's clock gate)
     - a new register bit (the chains' own flop)
   * - ``sg13g2_slgcp_1``
     - 1
     - 2 (``CLK`` on a leaf)
     - a new clock gate

Each island's 28 tied inputs take four ``sg13g2_tielo`` cells, at most eight pins each, the library's fanout limit, so the base adds 132 tie cells and 132 tie nets.
Every output is left open, except the clock gate's, which clocks the island's flop.
With every input low, each spare output is a constant, the flop is held in reset and the clock gate's output stays low, so no spare switches.
One flop to an island keeps the gate's own net short: with two, the second flop often found its gap of 35 free sites 50 um or more from the gate, and the ``sg13g2_slgcp_1`` output then reached 163 ps of slew at the typical corner.
A spare is named ``spare_I_KIND_K`` and its tie cell ``spare_I_tie_K``, with the island ``I`` from 00 to 32, ``KIND`` one of ``inv``, ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``buf``, ``flop`` and ``clock_gate``, and ``K`` counting from 0.
Their nets are ``spare_I_low_K`` from the tie cells and ``spare_I_clock`` from the island's clock gate.
Every spare and tie cell is marked dont_touch.

The spare flop is clocked through its island's clock gate and is not on a chain.
Sign-off requires a clock at every register's clock pin, so the flop cannot be tied off.
The gate's clock pin joins a leaf of a tree of the core clock (``clk``, behind a unit's clock gate or not) that clocks registers alone and has fewer than eight loads, the one with a pin nearest to the island's centre, and the flop stands beside that pin and the gate beside the flop.
A leaf that drives a clock gate or a buffer is never used, because its extra load would move the clock of every register below it (a trial that allowed them cost 34 ps of hold at the fast corner behind the register file's start gate).
Most such leaves lie behind a unit's own clock gate (28 of the 33 in the base, 9 of them behind the correlator bank gate and 5 behind the acquisition engine's dump gate), so a spare flop there receives edges only while that gate is open as well.
A fix that needs a free-running clock takes the flop of one of the five islands on the ungated tree, or moves the spare gate's clock pin to an ungated leaf with room.
The gate's enable and test enable are tied low, so the flop receives no edge and takes no clock power.
The 33 gates join 33 different leaves, and the clock report measures the slew at every tree pin.
The flops are kept off the chains so that the chains of revision 1 stay as they are.
A fix that uses a flop links it into the nearest chain and joins it to the reset and scan enable trees, as the metal-only procedure says.
The chain check therefore counts 8,169 flops on four chains and lists the 33 spare flops apart, as flops not scanned.
The scan shift, capture and STIL figures count the chain flops alone and do not change.
The ATPG starting figures count the spare flops under flip-flops not on a chain, and the spare cells as cells whose faults are untestable because every input is tied and no output is read.

Metal-only change procedure
---------------------------

A later revision of the base changes metal and via layers only, so that the masks of the base layers are kept.

* The base layers stay fixed: NWell, the wells and implants, Activ, the thick gate oxide, GatPoly, Cont and every layer below Metal1.
  So do TopVia1, TopMetal1, TopVia2 and TopMetal2, which carry only the grid and the pad ring.
* Metal1 to Metal5 and Via1 to Via4 may change.
  Sign-off's frozen table then keeps ``base_layers`` as well as placement, so that no cell is added, moved or resized.
* A spare is reached by cutting its input's tie branch on Metal1 or Metal2 and routing the new connection in its place.
  An input that the fix does not use stays on its tie net.
* A spare flop put to use gets ``RESET_B`` from the core reset tree and ``SCE`` from the ``scan_en`` tree, and joins a chain through ``SCD`` by cutting the link nearest to it, so that the chain description and the STIL file are written again.
  Its clock stays on the island's gate, whose enable then comes from the fix's logic, or moves to a leaf of its own clock tree with fewer than eight loads.
  A spare clock gate put to use gets ``SCE`` from the ``scan_en`` tree.
* The spares are routed like any other net, with the rest held as fixed shapes, in a session of their own.

At 115.2 MHz an island's ``_1`` gates serve logic within 100 um (Manhattan) of it.
A connection there and back is at most 200 um of Metal2 or Metal3, about 40 fF with the input it drives at the layers' 0.17 fF/um.
From the slow-corner Liberty, a ``_1`` gate drives that in 0.25 ns (``inv_1``) to 0.5 ns (``o21ai_1``) at an input slew of 0.15 ns, so paths with 0.6 ns of slack take such a fix without more.
Beyond 100 um the island's ``sg13g2_buf_2`` drives the long leg, and a path with less slack needs a spare of the next island or a faster route.
The islands are sized for the changes that the plan foresees:

* the revision field of ID (bits 7:0), for which each changed bit needs one or two gates in the register file's read data, so the register file's islands hold enough for every bit,
* a few gates in a register's next state, such as a changed clear or set term, which an AOI or OAI gate with an inverter gives,
* a new register bit, with its clock gate if it needs one.

The next revision proves the procedure with its own change.
The base makes no trial change.

Clock tree margin
-----------------

Revision 1 hung its new leaf ``eco_leaf_3`` on the net of ``clkbuf_11_39__f__00463_``, an ``sg13g2_buf_1`` that already drove three leaves, so the input of its sibling ``clkbuf_leaf_277__00463_`` reads 145.0 ps at the typical corner (limit 150 ps; 133.2 ps in release 1.3) and 228.3 ps at the slow corner.
That buffer cannot take the ``sg13g2_buf_2`` footprint in place, because a cell of revision 1 (``_29534_``) abuts its right side and the free site on its left would move its origin.
The base therefore moves the leaf's input instead: ``eco_leaf_3`` takes its clock from ``clknet_11_41__f__00463_``, 85 um away at the same level of the tree, whose ``sg13g2_buf_2`` drove three loads.
The ``sg13g2_buf_1`` is left with the three leaves that it drove in release 1.3.
Both nets are routed again, no cell is resized, and ``eco_leaf_3`` is named under the frozen table's exceptions.

Base stages
-----------

1. From revision 1's final database, place the spare islands, their ties and the decap in free sites by the site rule with every cell of revision 1 locked, remove filler only under them, move the leaf's input, and join the new cells to the grid.
2. Route the tie nets, the spare clock nets and the changed leaf nets in a session of their own, with every other net held as fixed shapes except those that make way for pin access.
3. Put filler back in what remains, and write the final database, the extraction and the GDS with the shared recipe.

Revision 2
==========

Revision 2 adds CONTROL.loss_alarm, which lets the sticky lock-loss flag drive ``alarm``, and reads ID ``0x0C4D0102`` (interface description, registers CONTROL and ID, Interrupt and alarm, Concurrent requests).
It is made as a metal-only change of the tape-out base: spare cells of one island and cells of the base are joined again in Metal1 to Metal5 and Via1 to Via4, and no cell is placed, moved, resized or removed.
Every base layer and both top metals with their vias keep the base's masks.
The RTL change is a second patch in ``eco/rev2/``, applied after revision 1's patches to a copy of its own, so revision 1's patched copy, release 1.3 and the base still build as they did.

.. list-table:: Revision 2 against revision 1
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - revision 1 (tape-out base)
     - revision 2
   * - ID
     - ``0x0C4D0101``
     - ``0x0C4D0102``
   * - CONTROL
     - bits 4:0, reset ``0x00000003``
     - bits 5:0, bit 5 ``loss_alarm``, reset ``0x00000003``
   * - ``alarm``
     - alarm_enable AND a buffer flag
     - also loss_alarm AND IRQ_STATUS.lock_lost
   * - flip-flops
     - 8,169 and 33 spare flops
     - 8,170 and 32 spare flops

Next states
-----------

The change touches five next-state functions of the register file.
Each is written as the base's own function with one term added or taken away, so the spares only combine nets that the base already has.

.. list-table:: Next states of revision 2
   :header-rows: 1
   :widths: 22 78

   * - register
     - next state
   * - ``control[5]``
     - ``index == CONTROL ? request_data[5] : control[5]``, on the settings clock, which pulses at every register write, as for ``control[4:0]``
   * - ``alarm``
     - revision 1's next state OR (``control[5]`` AND ``irq_status[3]``)
   * - ``read_data[5]``
     - revision 1's next state OR (``control[5]`` AND the CONTROL read select)
   * - ``read_data[1]``
     - revision 1's next state OR the ID read select
   * - ``read_data[0]``
     - revision 1's next state without the ID read select

Revision 1's next state of ``read_data[5]`` is 0 whenever CONTROL is read, since CONTROL had no bit 5, so an XOR gives the OR there.
Revision 1's ECO built bit 0 of the ID read as a separate input of the last gate of ``read_data[0]`` (``eco7862``, an ``sg13g2_or3_1``, input B), so that input is cut from the select and tied low, and the select joins bit 1 instead.

Nets found by query
-------------------

``scripts/rev2_change.py`` finds every net of the change in the base's routed netlist.
The three select nets are found by their function: the nets in the fan-in of the registers concerned are simulated on 16,384 random states of the registers that feed them, with each cell's function from the kit's Liberty, and compared with the decode that the RTL gives (``request_address``, ``state``).
The same simulation then checks that the five next states that the spares give are revision 1's nets with the term of revision 2 added or taken away, and the script stops on any difference.
That is a check of the wiring. The proof that the layout is revision 2 is sign-off's equivalence of the final netlist with the resynthesised RTL, and its comparison with the RTL.

.. list-table:: Nets of the base that the change joins
   :header-rows: 1
   :widths: 30 22 48

   * - role
     - net
     - found as
   * - CONTROL write select
     - ``_22268_``
     - ``index == 4``, in the fan-in of ``control[4:0]``, driven by ``_48408_``
   * - CONTROL read select, inverted
     - ``_25028_``
     - NOT (``state != WAIT`` AND ``is_register`` AND ``index == 4``), in the fan-in of ``read_data[4:0]``
   * - ID read select
     - ``eco_net7596``
     - ``state != WAIT`` AND ``is_register`` AND ``index == 0``, one input of ``read_data[0]``'s last gate
   * - ``request_data[5]``
     - ``net881``
     - the copy of ``request_data[5]`` through the base's repeaters with room, nearest the island (6 loads)
   * - alarm next state
     - ``_26660_``
     - the net on the ``D`` pin of ``alarm``
   * - ``read_data[1]``, ``read_data[5]`` next states
     - ``_25067_``, ``_25141_``
     - the nets on the ``D`` pins
   * - IRQ_STATUS.lock_lost
     - ``irq_status[3]``
     - the register's output
   * - settings clock leaf
     - ``clknet_leaf_0__00479_``
     - the leaf of ``u_settings_gate``'s output with room nearest the flop (5 loads)
   * - reset
     - ``net1933``
     - the leaf with room nearest the flop of the reset tree that resets ``control[4]`` (root ``_27878_``)
   * - scan enable
     - ``net6284``
     - the leaf with room nearest the flop of the tree from the ``scan_en`` pad (5 loads)
   * - chain link
     - ``result1_pos[4]`` to ``result0_pos[4]``
     - the direct link of the chain record nearest the flop, in chain 3

Spares used
-----------

Island 17 (centre 790, 1638 um) was placed for the correlators and acquisition, but it lies among the register file's read and CONTROL logic, 90 um from ``read_data[1]`` and 200 um from ``alarm``, and has every kind that the change needs, so it alone is used.
``scripts/rev2_change.py`` takes the island whose centre is nearest the cells that the change joins, among those whose spares of each kind are still free, with every input on a tie net and every output open.
Nine of its thirteen spares are used. Its clock gate, ``sg13g2_o21ai_1``, ``sg13g2_buf_2`` and one ``sg13g2_nand2_1`` stay spare, and its four tie cells keep the unused inputs.

.. list-table:: Spares of island 17 in revision 2
   :header-rows: 1
   :widths: 22 22 56

   * - spare
     - role
     - connections
   * - ``spare_17_flop_0``
     - ``control[5]`` (loss_alarm)
     - D from the mux, CLK ``clknet_leaf_0__00479_``, RESET_B ``net1933``, SCE ``net6284``, SCD ``result1_pos[4]``, Q on the net named ``u_core.u_host_interface.u_register_file.control[5]``
   * - ``spare_17_mux2_0``
     - next state of ``control[5]``
     - A0 ``control[5]``, A1 ``net881``, S ``_22268_``
   * - ``spare_17_a21oi_0``
     - alarm next state, inverted
     - A1 ``control[5]``, A2 ``irq_status[3]``, B1 ``_26660_``
   * - ``spare_17_inv_0``
     - alarm next state
     - drives ``alarm``'s D
   * - ``spare_17_inv_1``
     - ``control[5]`` inverted
     - A ``control[5]``
   * - ``spare_17_nor2_0``
     - CONTROL read of bit 5
     - A from ``spare_17_inv_1``, B ``_25028_``
   * - ``spare_17_xor2_0``
     - ``read_data[5]`` next state
     - A ``_25141_``, B from ``spare_17_nor2_0``, X to ``read_data[5]``'s D
   * - ``spare_17_nor2_1``
     - ``read_data[1]`` next state, inverted
     - A ``_25067_``, B ``eco_net7596``
   * - ``spare_17_nand2_0``
     - ``read_data[1]`` next state
     - both inputs from ``spare_17_nor2_1`` (an inverter), Y to ``read_data[1]``'s D

``eco7862``'s input B leaves ``eco_net7596`` for the island's tie net ``spare_17_low_1``, which then holds two loads, ``eco7862/B`` and ``spare_17_buf_0/A``.
The flop's output net takes the RTL's register name, so that a comparison by name meets it.

Clock, reset and scan of the new flop
-------------------------------------

Island 17's spare clock gate sits on ``clknet_leaf_2__00538_``, behind the peak detector's result gate (``u_result_gate``), which opens only when a result is written, so a flop behind it would miss most host writes.
The flop therefore leaves its spare gate for ``clknet_leaf_0__00479_``, a leaf of the settings clock that also clocks ``fe_shift[3:0]`` and ``irq_enable[1]``.
The flop stands 103 um from the leaf's buffer, where the other five sinks are within 30 um, since no site near the buffer was kept for it.
That clock is ``clk`` gated by ``register_write`` and opened by ``scan_en``, so the flop receives an edge at every register write and at every shift cycle, as ``control[4:0]`` do.
The leaf buffer (``sg13g2_buf_4``) drives six sinks after the change.
The spare gate keeps its place on its leaf with its enable tied low and its output open, and stays a spare.
Both are listed under ``except`` of the clock tree in sign-off's frozen table.

``RESET_B`` joins the reset tree of ``control[4]``, so the flop resets with the rest of CONTROL.
``SCE`` joins the ``scan_en`` tree, and the flop is linked into chain 3 between ``result1_pos[4]`` and ``result0_pos[4]``, whose record then holds 2,043 flops (chains 0 and 2 hold 2,042, chain 1 2,043).

Wires and slack
---------------

The change routes 25 nets, 16 of the base and 9 new, with every other net held as fixed shapes.
``spare_17_clock`` loses its only load and its wire, so sign-off counts 26 rerouted nets.
Seven nets of the base only gain a pin (``_22268_``, ``_25028_``, ``net881``, ``irq_status[3]``, the settings clock leaf, the reset leaf ``net1933`` and the scan enable leaf ``net6284``).
Each keeps its wires, which the router loads as they are, and gains one branch.
The nine others of the base lose a pin, so their wires would run onto a pin of another net, and they are routed again whole.
With Metal2 and Metal3 held full around the island, the branches and the new nets run mostly on Metal4 and Metal5.

The settings leaf's branch to the flop (96 um) moves the arrival of its five other sinks from 2.900 to 2.928 ns and their slew from 65 to 92 ps at the slow corner, and the flop's clock arrives at 2.931 ns.
A new wire beside the reset tree adds 3 fF to ``load_slew49``'s net, which moves the chip's worst path (``rst_n`` to front end B's ADC word registers) from +0.451 to +0.437 ns at the slow corner in the final stage's timing.

.. list-table:: Worst slack through the changed nets of the base, slow corner setup and fast corner hold (ns)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - net
     - setup, base
     - setup
     - hold, base
     - hold
     - slew, base
     - slew
   * - ``_22268_`` (CONTROL write select)
     - 3.943
     - 3.686
     - 0.935
     - 0.974
     - 0.211
     - 0.346
   * - ``_25028_`` (CONTROL read select)
     - 1.702
     - 1.367
     - 1.038
     - 0.979
     - 0.292
     - 0.402
   * - ``_25067_`` (``read_data[1]``)
     - 1.443
     - 1.024
     - 0.257
     - 0.305
     - 0.134
     - 0.111
   * - ``_25141_`` (``read_data[5]``)
     - 1.293
     - 0.857
     - 0.258
     - 0.345
     - 0.103
     - 0.124
   * - ``_26660_`` (alarm)
     - 5.513
     - 5.186
     - 0.291
     - 0.380
     - 0.285
     - 0.176
   * - ``net881`` (``request_data[5]``)
     - 5.197
     - 5.128
     - 0.721
     - 0.740
     - 0.381
     - 0.455
   * - ``irq_status[3]``
     - 6.745
     - 6.649
     - 0.193
     - 0.216
     - 0.297
     - 0.399
   * - ``result1_pos[4]`` (chain link, shift)
     - 37.536
     - 37.550
     - 0.201
     - 0.120
     - 0.148
     - 0.138

``make rev2-paths`` writes the table for all 25 nets with the final extraction of each corner, and fails if a changed net keeps less than 0.25 ns of setup slack or misses hold.
The smallest new margins are 0.857 ns of setup into ``read_data[5]`` and 0.120 ns of shift hold from ``result1_pos[4]`` into the new flop, whose clock comes from another gate's tree.
``irq_status[3]`` (an ``sg13g2_sdfrbpq_1`` output, 286 um) and ``net881`` (an ``sg13g2_buf_1``, 331 um) reach 0.40 and 0.46 ns of slew, beyond the 100 um that a ``_1`` driver was planned to serve.
The island's ``sg13g2_buf_2`` cannot shorten either, since both long legs start at their drivers, far from the island, and both stay within the Liberty limits that sign-off checks.
No path needs a repair, so no spare buffer is used.

Revision 3
==========

Revision 3 corrects a RESULTn_SCORE read that the core performs in the cycle of a write of its slot, and reads ID ``0x0C4D0103`` (interface description, registers ID, Concurrent requests).
The register file samples the read data in the read's execute cycle and sends the clear of the slot's ``valid`` bit (``result0_read``, ``result1_read``) one cycle later.
In revisions 0 to 2 a write in the execute cycle meets no clear in its own cycle, and the clear of the next cycle takes ``valid`` from the new result.
Revision 3 holds off that clear in the cycle after a write of the same slot, so a read's sample and its clear act as one event in the write's cycle.
RESULT0_SCORE, RESULT1_SCORE and LOCK_LOST are the only reads with a side effect, and LOCK_LOST's clear already acts in the cycle of its sample.

Like revision 2 it is a metal-only change, made on revision 2's final database with five spares of one island and one input of revision 1's ECO returned to its net.
No cell is placed, moved, resized or removed, and every base layer and both top metals with their vias keep the base's masks.
The RTL change is a third patch in ``eco/rev3/``, applied after revision 1's and revision 2's patches to a copy of its own, so the earlier copies and layouts still build as they did.

Next states
-----------

In the cycle after a write of slot s, ``code_done_pulse`` is 1 and ``result_slot`` already names the other slot, so the hold-off needs no new register.

.. list-table:: Next states of revision 3
   :header-rows: 1
   :widths: 22 78

   * - register
     - next state
   * - ``result0_pos[31]``
     - ``write0`` OR (``result0_pos[31]`` AND NOT ``slot0_clear``), with ``slot0_clear`` = ``result0_read`` AND NOT (``code_done_pulse`` AND ``result_slot``)
   * - ``result1_pos[31]``
     - ``write1`` OR (``result1_pos[31]`` AND NOT ``slot1_clear``), with ``slot1_clear`` = ``result1_read`` AND NOT (``code_done_pulse`` AND NOT ``result_slot``)
   * - ``overrun_pulse``
     - unchanged, ``write0`` AND ``result0_pos[31]`` AND NOT ``result0_read``, and the same for slot 1
   * - ``read_data[0]``
     - revision 1's next state, with the ID read select again

The result gate's enable keeps the raw read pulses. A gated cycle with a held-off clear holds every result register as it is.
A ``search_start``, which would clear ``result_slot`` instead, cannot fall in the cycle of a write, because ``search_busy`` is still 1 in the cycle of the last write.

Nets and spares
---------------

``scripts/rev3_change.py`` takes each valid bit's last gate from revision 2's routed netlist and finds its one input that depends on the slot's read pulse, by simulating the gate's fan-in on 16,384 random register states with the read flipped.
Slot 0's gate (``_52735_``, an ``sg13g2_o21ai_1``) takes ``result0_read`` itself on A1, which receives the held-off clear.
Slot 1's gate (``_52736_``, an ``sg13g2_nand2_1``) takes ``_26465_`` on B, a NAND of the inverted read and the valid bit that the overrun flag also uses, so B receives a new NAND of the held-off clear, inverted, and the valid bit, and ``_26465_`` stays on the overrun flag alone.
The script then checks both new next states and the unchanged overrun next state against the RTL on the same random states, and stops on any difference. ``make rev3-change-bad`` gives slot 0's hold-off ``code_done_pulse`` alone, which the check must reject.
The island is the nearest to the joined cells with an inverter pair, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1`` and an ``sg13g2_nand2_1`` still free. Island 17 has no free inverter or ``sg13g2_a21oi_1`` after revision 2, so island 28 (centre 622, 1588 um) is used, about 250 um from the valid bits.

.. list-table:: Spares of island 28 in revision 3
   :header-rows: 1
   :widths: 22 26 52

   * - spare
     - role
     - connections
   * - ``spare_28_inv_0``
     - ``result0_read`` inverted
     - A ``result0_read``
   * - ``spare_28_a21oi_0``
     - ``slot0_clear``
     - A1 ``code_done_pulse``, A2 ``result_slot``, B1 from ``spare_28_inv_0``, Y to ``_52735_/A1``
   * - ``spare_28_inv_1``
     - ``code_done_pulse`` inverted
     - A ``code_done_pulse``
   * - ``spare_28_o21ai_0``
     - ``slot1_clear`` inverted
     - A1 from ``spare_28_inv_1``, A2 ``result_slot``, B1 ``result1_read``
   * - ``spare_28_nand2_0``
     - slot 1 valid kept, inverted
     - A from ``spare_28_o21ai_0``, B ``result1_pos[31]``, Y to ``_52736_/B``

``eco7862``'s input B leaves ``spare_17_low_1`` for the ID read select ``eco_net7596`` again, so ``read_data[0]`` is 1 in an ID read, and ``spare_17_low_1`` keeps ``spare_17_buf_0/A`` alone.
Revision 2's spares for ``read_data[1]`` still add the select there, which gives ``0x0C4D0103``.
No flop is used, so the clock tree, the resets and the chains are revision 2's.

Wires and slack
---------------

The change routes 16 nets, 11 of revision 2 and 5 new, with every other net held as fixed shapes.
Five nets of revision 2 only gain pins and keep their wires (``eco_net7596``, ``code_done_pulse``, ``result1_pos[31]``, ``result_slot``, ``result1_read``), and the others lose a pin and are routed again whole.
The legs to and from island 28 run mostly on Metal5, about 250 um each.

.. list-table:: Worst slack through the changed nets, slow corner setup and fast corner hold (ns)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - net
     - setup, rev. 2
     - setup
     - hold, rev. 2
     - hold
     - slew, rev. 2
     - slew
   * - ``result0_read``
     - 6.986
     - 6.397
     - 0.204
     - 0.269
     - 0.159
     - 0.424
   * - ``result1_read``
     - 7.056
     - 6.692
     - 0.136
     - 0.196
     - 0.104
     - 0.323
   * - ``code_done_pulse``
     - 7.503
     - 6.407
     - 0.125
     - 0.180
     - 0.106
     - 0.279
   * - ``result_slot``
     - 4.233
     - 3.991
     - 0.200
     - 0.247
     - 0.273
     - 0.471
   * - ``result1_pos[31]``
     - 6.667
     - 6.381
     - 0.204
     - 0.278
     - 0.137
     - 0.431
   * - ``rev3_clear_0`` (new, 274 um)
     -
     - 6.397
     -
     - 0.421
     -
     - 0.639
   * - ``rev3_valid_1_hold_n`` (new, 249 um)
     -
     - 6.407
     -
     - 0.395
     -
     - 0.522
   * - ``eco_net7596`` (ID read select)
     - 2.246
     - 2.200
     - 0.954
     - 0.952
     - 0.085
     - 0.119

``make rev3-paths`` writes the table for all 16 nets with the final extraction of each corner, and fails if a changed net keeps less than 0.25 ns of setup slack or misses hold.
The new clear nets are driven by ``_1`` spares over about 260 um, so their slew reaches 0.52 and 0.64 ns at the slow corner, a quarter of the Liberty limit of 2.51 ns. Every path through them keeps more than 6 ns of setup slack, so no spare buffer is used.
The chip's worst paths do not pass through the change, and the final stage's timing is revision 2's (setup +0.437 ns at the slow corner, hold +0.103 ns at the fast corner).
