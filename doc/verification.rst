============
Verification
============

The chip is verified at its pins by one self-checking testbench, ``ocm_tb`` in ``tb/ocm_tb.sv``, against a bit-accurate reference model in ``model/ocm_model.py``.
The testbench instantiates ``taranto_ocm`` as ``dut`` and drives nothing but its pins.
It holds an SPI host, an ADC model on each port and a pin monitor, reads its expected values with ``$readmemh`` from ``tests/cases/``, and never looks inside the chip.
Both were written from the specification and the interface description, not from the RTL.

Reference model
===============

The model follows the specification step by step in integer arithmetic.
It covers the front end (DC removal, the NCO with its quarter-wave table, mixer, decimation and saturation), the Gold code registers with their next and previous chips, the visit of a tracking channel with its E, P, L and N sums and code advance, the loop unit (code loop, DBPSK decision and reference, powers, lock and tone loop), the ID decoder with its CRC-16, the results words, and the search with split sums, scores and ``epoch_index``.
The ``Chip`` class runs both lanes a sweep at a time, with channel starts and stops, so a bench can follow a whole sequence of sweeps.

It is plain Python 3 with the standard library, and NumPy only for the search scores of all 2,046 hypotheses at once.
``search_code_direct`` computes one hypothesis sample by sample as a correlator does, and the self test compares the two.
``python3 model/ocm_model.py`` runs the self test, which also checks the examples that the specification gives (the chips of seeds ``10'h155`` and ``10'h001``, the FCS of ``16'h1234`` and ``16'h0001``, T[0], T[1] and T[255]).

Test vectors
============

``python3 model/gen_cases.py`` writes every file below from fixed seeds, so the files change only when the model or the generator does.
The search cases depend on ``NUM_CORRELATORS``, which the generator reads from ``rtl/ocm_pkg.sv``.
The files must be written again whenever that value changes, and ``+test=search_slots`` stops with a message when the two differ.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - file
     - contents
     - run
   * - ``adc_stream.hex``
     - 18,432 ADC words by conversion number: zero up to conversion 48, then two Gold-coded 450 kHz tones (seeds ``10'h2C5`` and ``10'h2C4``, both with a bit change inside the first snapshot), a DC offset and noise
     - workload, capture, tracking
   * - ``stream_expect.hex``
     - layout constants, the NCO tone word, the baseband stream near the capture for each of four start samples of the tone word, the expected search results for 48 snapshot positions, and the first epoch of the tracked channel
     - capture, tracking
   * - ``epoch_contexts.hex``, ``epoch_expect.hex``
     - 128 contexts one visit before their epoch, the loop gains, the expected tone offsets and results words, and every context after 1 to 16 visits
     - epoch_all
   * - ``workload_contexts.hex``, ``workload_snapshot.hex``, ``workload_expect.hex``
     - 128 contexts with epochs spread over the first 300 visits, snapshot B with three codes, and the expected results
     - workload
   * - ``slots_snapshot.hex``, ``slots_expect.hex``
     - snapshot A holding one code at a hypothesis of every correlator slot, and the expected result of each code
     - search_slots

Every file begins with a comment line that names the generator.

Testbench
=========

The SPI host runs mode 0 at 40 ns (25 MHz).
It launches MOSI 2 ns after each falling edge, samples MISO 1 ns before each rising edge, raises CS_N on the falling edge after the last rising edge and keeps CS_N high for 100 ns between transactions, which are the earliest times that the interface allows.
It counts an error whenever MISO is 1 outside the 32 data bits of a read, and 10 ns after CS_N rises, except after a read aborted in its data bits, whose last bit may stay on MISO until the next transaction's first rising edge.

Each ADC model converts on the rising edge of its convert clock and gives its data clock as that edge delayed by 30 ns, so the data clock period is 64 core clock periods (555.52 ns).
It drives the inverted previous word from 15 ns to 120 ns after the data clock edge and the new word after that, so a capture at the wrong edge shows.
The runs that use the model stream add up to 5 ns of random delay to each edge, which moves the crossing by one core cycle from sample to sample.
A test can suppress data clock pulses, or add one between two regular pulses, to force an underflow or an overflow.

The pin monitor checks in every run that both convert clocks run 32 cycles high and 32 low in step, are low in reset and start within 4 cycles of the reset release, that ``irq``, ``alarm`` and MISO are 0 in reset, and that ``irq`` and ``alarm`` stay 0 unless the run expects them.
Every run sets CONTROL.alarm_enable after its first commands, so the alarm check is a check of all four buffer flags, and every run ends by reading STATUS and requiring the flags clear.
A run prints ``BENCH PASS`` as its last line only when no check failed, and a watchdog ends it with ``BENCH FAIL``.

Stream alignment
================

The runs on the model stream set TONE_WORD to ``32'h40003A5B``, a quarter of the sample rate plus an offset of 14,939, so that the carries of the phase accumulator below ``phase[22]`` change the baseband samples.
The model gives the baseband stream for the tone word taking effect at each of four consecutive ADC samples, and the bench finds the start sample and the stream position of snapshot sample 0 from snapshot words 0 and 1, which match exactly one of the candidates.
It then requires the specified relations.
The tone word takes effect at the first ADC word after the write, because the write reaches the core 27 to 35 cycles after a convert edge, far from the sample strobe about 7 cycles after it.
Consumed sample n is the decimation group of ADC words 4n to 4n + 3 counted from the first word taken, so the position equals ``snap_index`` plus the conversions that the ADC domain waited, divided by 4.
Snapshot words 255 and 511 continue the stream.
The expected scores, positions and first epoch then follow from the model exactly.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 12 46 24 10 8

   * - run
     - checks
     - rule
     - review
     - seconds
   * - workload
     - Both lanes track all 128 preloaded channels with full-scale ADC input (FE_SHIFT 15) while searches run on preloaded snapshot B. One code and then two codes are timed from the 48th SCLK edge of the SEARCH write to ``irq``, and the difference is printed as ``FIGURE search_cycles`` and required to equal ``NUM_PASSES x 512``. Results slots, valid bits, a SCORE read aborted after edge 16, a slot 0 result that arrives while a RESULT0_SCORE read is the last command and must still be valid, IRQ_STATUS unchanged by writes of ones to other registers, and all 256 results words after every channel's epoch, 47 of them frame completions (30 with a good FCS).
     - Interface, Search results; specification, Loop unit and ID decoder
     - 7
     - 3.0
   * - spi
     - Reset values, every field of every register, read-only writes, 10 unmapped addresses, W1C with writes of 0 and of other bits, back-to-back commands at the 100 ns gap, a write and a rejected search started at 16 phases of the core clock with CS_N raised at the earliest time, writes aborted after each of edges 1 to 47, reads aborted at 19 places, extra edges up to 70 per transaction, a slow SCLK, start requests out of range and while pending, and a stop while the lane is halted.
     - Interface, SPI and Registers
     - 3, 4, 14, 15
     - 0.5
   * - spi_test_mode
     - With ``test_mode`` high and ``scan_en`` low, ``clk`` is slowed to 80 ns and serves as the shift clock. One read of ID is shifted in from the first rising ``clk`` edge after the release, with CS_N high throughout, because CS_N no longer sets the start flag in this mode. The data must be the chip ID, MISO must be 0 outside the data bits, and MISO must hold from 1 ns before each falling ``clk`` edge to 1 ns before the next rising edge, which shows that it is launched on the rising edge. A reset with ``test_mode`` low then returns the chip to operation.
     - Interface, SPI; specification, Clocks and modes
     -
     - 0.01
   * - search_slots
     - One search of N codes on preloaded snapshot A, each placed at a hypothesis of a different correlator slot in passes spread over the code, one of them with a bit change at snapshot sample 1023. Every result must give the placed phase and the model's score, and the bit-change code must score what it would without the change. A SEARCH written while busy is rejected, and the snapshot window is closed.
     - Specification, Search and Replay pipeline
     - 1, 2
     - 8.4
   * - epoch_all
     - All 120 tracking channels of both lanes (and 8 channels with ``mode`` 0 and other fields set, which must stay unchanged) reach their epoch in one sweep, with non-default loop gains and both tone loops on. Results are read over SPI during that sweep and after it, then the tone offsets, every context word's upper half and some lower halves. A stop and a start are then requested while the lanes are halted, with a second stop and start that must be ignored. A final reset must leave every context and results word that it samples at 0, because only the initialization sweep and the results clear of frame 0 reset the memories.
     - Specification, Visit of a tracking channel, Loop unit, ID decoder, Start, stop and initialization
     - 5, 11
     - 2.5
   * - resets
     - Minimum-length resets at 12 points of SPI reads and writes, at 14 core cycles after a data clock edge, during a search, a capture, a read and a crossing together, and with the data clocks held off after the release. After each, the first transaction 100 ns after the release, STATUS.ready within 300 cycles, reset values, and one consumed sample per frame on each port.
     - Interface, Resets
     - 3, 14
     - 1.0
   * - capture
     - Port B's ADC domain is held in reset for four conversions, the tone word is set at the same conversion as in the tracking run, and a capture with a search of three codes finds both channels of the model stream at the model's ``epoch_index`` and score, the first result being overrun.
     - Interface, ADC ports and Search results
     - 2, 9, 13
     - 3.6
   * - tracking
     - A capture and search on port A, then CHAN_START with the reported ``epoch_index``. One code period later the channel's first epoch must give the model's status word, ID word and context.
     - Specification, Start, stop and initialization
     - 13
     - 3.3
   * - buffer
     - A stretched data clock period sets no flag, and suppressed or added data clock pulses set the underflow and overflow flag of the right port, with the sample index behind by the no-sample sweeps. W1C of each flag, writes of 0, and ``alarm`` following alarm_enable and the flags within 12 cycles. After a reset both data clocks resume two conversions late, with edges 281 ns (port A) and 296 ns (port B) after the convert edge and one ``clk`` period of jitter, so that every group ends next to its lane's read cycle; over 128 frames SAMPLE_INDEX must advance by exactly two every two frames on both ports, and no flag may be set.
     - Specification, Elastic buffer
     - 6
     - 0.10

The times are the wall times of the runs in the sign-off bench check, which took about 22 seconds of simulation for the first eight runs on the build machine.
The spi_test_mode run simulates 19 us and adds about 0.01 seconds.
The workload run also prints ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns``, which bound the part of the run where both lanes track and the searches run, as the window for power.
Review finding 7 is the search figure of the workload run, and finding 9 is covered when the capture run passes in four-state simulation.

Long jitter run
===============

``+test=jitter_long`` runs through ``make bench-jitter`` rather than in the sign-off bench, because it takes about 8 minutes.
Each data clock edge comes 30 ns plus a uniform random delay of up to one ``clk`` period (8.68 ns) after its convert edge, drawn from a generator of each port's own (``+jitter_seed``, 1 by default).
The edge falls on either side of the ``clk`` edge at 34.72 ns, so each port's crossing takes one cycle more or less from sample to sample, independently of the other port.
Under this jitter the run performs the capture, tracking and workload runs in turn, each from a reset and with all of its comparisons against the model, and reads STATUS after each.
Both lanes then sweep the 128 workload channels on noise for 8,388,608 frames (18.64 s, about 4,100 code periods).
SAMPLE_INDEX is read every 1,024 frames at the same frame phase and must advance by exactly 1,024 on both ports, so that a sample lost or taken twice is seen even without a flag.
At the end ovf_a, unf_a, ovf_b and unf_b must be 0, and the pin monitor watches ``alarm`` throughout.
The run counts each data clock edge by the ``clk`` periods since its convert edge, and it fails if more than 90 % of a port's edges fall in one cycle or if the two ports cross in different cycles at fewer than 10 % of the conversions.

.. list-table::
   :header-rows: 1
   :widths: 22 28 38 12

   * - target
     - data clocks
     - result
     - log
   * - ``bench-jitter``
     - both from conversion 0 at 30 ns
     - pass, STATUS 00000001 after each part and at the end, edges at 3 and 4 cycles in 54.4 % and 45.6 % on each port, ports apart at 49.6 % of 33,597,732 conversions
     - ``build/tests/jitter/jitter_long.log``
   * - ``bench-jitter-bad``
     - no jitter, 1,024 frames
     - fail as required, every edge of each port in one core cycle
     - ``build/tests/jitter/jitter_none.log``
   * - ``bench-jitter-late-start``
     - port B from conversion 2 at 296 ns, seed 2, 1,024 frames
     - pass
     - ``build/tests/jitter/jitter_late_start.log``

With the data clock of port B starting at conversion 2 and its edges 296 ns after the convert edges, port B completes its groups in frame cycle 0 or 1, next to lane B's read in cycle 1.
Before the buffer was primed by the entry held at the prime point, the first group completed before a read was taken at once, and a later group that one cycle of jitter moved into the read cycle was too late for its read, so the sweep had no sample and unf_b was set (STATUS 00000081 five frames after the workload reset).
The interface lets the ADC domains leave reset whenever their data clocks resume, so the start is legal, and the run was the reason for the change of the buffer.
Late starts of five seeds on port A (281 ns), on port B (296 ns) and on both together failed 12 of the 15 before the change and pass all after it.
From the normal start the groups complete 97 or 98 cycles after a frame start, and the same run shortened to 4,096 frames also passed with 86.8 ns and 200 ns of jitter.

Random start
============

``make bench-random-start`` runs ``+test=capture`` on the RTL from six random start states of every register of the chip, which the sign-off bench, starting from zeros, does not try.
The bench's start-up reset pulse on ``rst_n`` comes with ``test_mode`` high, which passes the pin straight through each reset synchronizer, so that every asynchronous reset sees a falling edge before the first clock edge.
Without it a synchronizer that starts at 0 gives no edge, and the ADC domains, whose data clocks stop during reset, keep their start values: port B took one ADC word more and every decimation group moved by one conversion, so the snapshot matched no position of the model stream.
That is what failed the capture run on the final netlist from random start seed3 in sign-off run r07.
With the bench of the commit before the fix, seeds 1, 3 and 6 of the six fail, and with the fix all six pass.

Gate level
==========

The sign-off gatesim check runs the bench on the synthesized and the final netlist from random starts.
Two checks of the project's own run on the routed netlist.

``make check-scan-capture`` loads four pseudo-random patterns through the four chains, applies one capture clock with ``scan_en`` low, unloads, and compares every flop with a second simulation of the same netlist that writes the pattern into every flop directly and applies the same clock.
Flops that take SRAM read data (the two snapshot ports, the two lanes and the decoder, 288 flops) are unknown at the capture edge in both runs, because scan does not load the macros, and are counted rather than compared.
The flop ahead of chain 1's falling-edge last flop is observed only on odd patterns, which raise ``scan_en`` before that edge.
``make check-scan-capture-bad`` trades two flops of different chains in the chain record, which the shift check does not see, and must fail.

``make replay-latency-netlist`` drives the chip at its pins, starts a search over SPI and measures snapshot address to correlator input on both ports at the macro pins and the correlators' input registers, as ``make replay-latency`` does on the RTL.
``make replay-latency-netlist-bad`` takes a copy of the netlist whose port B station loads straight from the macro, one cycle early, and must fail.

Mutants and coverage
====================

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic, and the coverage check counts the lines and branches of the RTL over all runs of the bench.
The figures below come from the runs whose output folder is named in the table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - measure
     - result
     - bar
     - output folder
   * - mutants over all modules
     - 28 of 30 caught
     - 26 of 30
     - ``build/mut/m4``
   * - mutants in control logic
     - 18 of 20 caught, 2 more proved equivalent
     - 14 of 20
     - ``build/mut/m4``
   * - line coverage
     - 1,517 of 1,517 (100 %)
     - 90 %
     - ``build/mut/c3``
   * - branch coverage
     - 765 of 766 (99.9 %)
     - 90 %
     - ``build/mut/c3``

The first draw (``build/mut/m1``, with ``acquisition`` still left unmutated) caught 24 of 30 and 15 of 20.
The tone word with low bits set, the exact tone start, the IRQ_STATUS writes, the SCORE read before a result and the reset at the end of ``epoch_all`` were added for the survivors of that draw, and each of them catches its mutant in ``build/mut/m2``.
Coverage was already 99.5 % of lines and 99.2 % of branches before the exclusions and the 70-edge transactions (``build/mut/c1``).

The survivor ``u_spi_mux`` test clock input inverted, whose SPI slave ran on the falling ``clk`` edge in test mode only, is caught by the spi_test_mode run.
On a copy of the RTL with only that input inverted, the read still returns the chip ID, because the host samples a full period after each launch, but MISO changes at the falling edges.
The run then fails in the simulator and under Verilator with ten lines such as

::

   ERROR 2527.7 ns: test mode: MISO changed from 0 to 1 after the falling clk edge that follows edge 28

and it passes on the RTL.
The sign-off mutant check on this bench (``build/so_mutants``) draws the same mutants, names spi_test_mode as the run that catches this one, and catches 29 of 30 over all modules and 17 of 20 in control logic, with 2 more proved equivalent.
The release run r24 caught the same 29 of 30 and 17 of 20.

.. list-table:: Remaining survivors
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - behaviour changed
   * - ``u_read_request_sync.q`` not reset
     - None under the specified reset. The flop loads 0 at the first ``clk`` edge while ``rst_n`` is low, from a first stage that is held in reset, and the register file that reads it is itself in reset until then.
   * - ``request_address`` loaded in every idle cycle
     - None. The address is used only in the execute and wait states, and it is loaded from the same command register when the request is taken.
   * - mixer accumulation enabled in steps 0 to 2
     - None. The multiplier register has shifted out all 12 bits by then, so bit 0 is 0 in those steps.
   * - ``code_window`` mutant 110, ``start`` held at 1 as the condition of the ``fill_epochs`` branch
       (``rtl/code_window.sv`` line 80)
     - None found. Run r14 proved it equivalent to the RTL, one of the three control mutants that it set
       aside that way. The sign-off command holds each equivalence proof to a CPU-time limit, and a
       clean-checkout run of ``b52b11c`` on another machine ran out of that time with the proof undecided,
       so the mutant counted as a survivor there: 17 of 20 control mutants caught (85 %, bar 70 %) where r14
       had 18. No bench catches it, since the proof says no input can.

   * - ``code_window`` mutant 103, ``pass_begins`` held at 0 as the condition of the ``fill_g2`` branch
       (``rtl/code_window.sv`` line 89)
     - None found. Run r14 proved it equivalent; in run r21, which ran beside two DRC jobs, its proof ran
       out of time too and it counted as a survivor.

The control-mutant figure can therefore move between machines, and with the load on one machine: a mutant
that is equivalent counts as set aside where its proof ends in time, and as a survivor where it does not.
r14 caught 18 of 20 and proved three others equivalent, mutant 110 among them; r17 caught 18 of 20 with
mutants 101, 103 and 106 proved and 110 left; r21 caught 16 of 20 (80 %) with only 106 proved; the release
run r22 set 103 aside by the check's own rule, redrew it, and caught 17 of 20 (85 %) with 96, 101 and 110
left. Mutant 101, the mixer accumulation above, was proved equivalent in r17 and survived in r21 and r22.
Every run stayed above the bar of 70 %.

Release 1.3 puts 43 clock gates into the RTL (specification, Clock gating).
On that RTL the sign-off mutant check draws new mutants and catches 28 of 30 over all modules and 17 of 20 in
control logic, with one more proved equivalent (``build/so_mut``; the whole sign-off runs r30 and r31 drew the same mutants with the same result).
Two survivors lie in the new gating logic, and a bench run that is not in the locked bench would catch each of
them, so both are listed in ``signoff/pending``.

.. list-table:: Survivors of the release 1.3 draw
   :header-rows: 1
   :widths: 30 40 30

   * - mutant
     - behaviour changed
     - run that would catch it
   * - 12: ``scan_en`` inverted at the SCE pin of snapshot port A's station gate
     - None in function. With ``scan_en`` at 0 the gate is held open and ``station_word`` loads on every
       edge, and its input changes only at the edge after an SRAM access, when the gate's enable is true
       anyway. With ``scan_en`` at 1 the gate follows that enable and loads the same values. Only scan shift,
       which the RTL does not hold, needs the gate open in every cycle.
     - No run of the RTL bench can catch it, a search with ``scan_en`` at 1 included (Revision 1). On the
       routed netlist, ``make check-scan-shift`` shifts through every chain, station words included.
   * - 101: the enable of correlator 9's wrap gate held at 0
     - The sums before the wrap of correlator 9 never load and keep their power-up value, so the scores of
       its hypotheses are wrong. Every search of the bench still reports the same best hypothesis, so no run
       fails.
     - ``search_slots`` with a channel at a hypothesis of correlator 9 and a data bit change at
       mid-snapshot, found at full score.
   * - 98: ``step > STEP_COSINE`` held at 1 in the front end's accumulation
     - None. This is the mixer accumulation of release 1.2's list, now drawn in front end A.
     -
   * - 107: ``start`` held at 1 as the condition of the ``fill_epochs`` branch
     - None found. This is release 1.2's mutant 110 of the code window.
     -
   * - 19: ``u_read_request_sync.q`` not reset
     - None under the specified reset, as in release 1.2.
     -

Four coverage exclusions in the sign-off configuration leave out code that no input reaches: the upper clamp of the code loop, the default state of the search sequencer, the odd-half-chip window expansion, which needs an odd ``NUM_CORRELATORS``, and a host results request while the decoder initializes, which the register file never sends.
The one branch left is the scan-mode side of ``reset_sync``.

Revision 1
==========

The revision 1 bench is the frozen bench with the patch of ``eco/bench.patch``, run on the patched copy of the sources in ``build/eco/src`` by sign-off's configuration ``signoff/taranto_ocm_eco.toml`` (``make eco-bench``).
Its data lie in the copy's ``tests/cases``, written by ``model/gen_cases.py --revision 1``, which with ``--revision 0`` still writes the frozen files unchanged.
The nine frozen runs take the revision 1 register set: ID ``0x0C4D0101``, IRQ_ENABLE reading back 4 bits, LOCK_LOST read as 0 after reset and left unchanged by writes, and the losses of the channels that the workload and epoch_all runs preload with ``lock_count`` 3 (6 and 19 losses, checked in IRQ_STATUS and LOCK_LOST against the model).
Sign-off's bench check allows twelve runs, so the new cases are grouped in three.

.. list-table:: Runs of revision 1
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - checks
     - rule
   * - lock_loss
     - Losses of preloaded channels of both ports with ``lock_count`` 3 and silent inputs at chosen visits, beside channels that stay locked, drop from ``lock_count`` 2 or have ``mode`` 0. ``irq`` within 17 cycles of the lost channel's E read with bit 3 enabled (15 on the RTL) and never with it disabled, IRQ_STATUS.lock_lost, LOCK_LOST's first channel, count and valid, its clear by a read, W1C of bits 2:0 leaving bit 3 and of bit 3 clearing it, no loss from a stopped or restarted channel, every results word against the model, and three rounds of 128 preloaded losses that take the count to 255 with the first channel kept. ID is ``0x0C4D0101``. After a reset, both ADC models give 32 conversions at +8191, 64 at -8192 and 32 at +8191, which takes the front ends' DC removal past both of its clamps, and SAMPLE_INDEX must go on advancing on both ports with STATUS and IRQ_STATUS clear.
     - Interface, Lock loss, LOCK_LOST and IRQ_STATUS; specification, Front end
   * - lock_races
     - The SPI command of each race is moved in steps across the loss until the outcome changes, and the steps that fall in the loss cycle are counted and required: a LOCK_LOST read (the loss is reported by exactly one of two reads), a W1C of bit 3 (the flag stays set), an IRQ_ENABLE write, losses of lane A and lane B in neighbouring dumps (count 2, first channel kept), and CHAN_STOP and CHAN_START written while the lost channel's dump is in flight (the loss is reported, the request acts at the next visit). Resets of 100 ns at ten points around two losses, with the first transaction after each release reading LOCK_LOST, IRQ_STATUS and IRQ_ENABLE as 0.
     - Interface, Concurrent requests and Resets
   * - search_gating
     - A search of two codes on a preloaded snapshot A, one at a hypothesis of correlator 9 with a data bit change at its epoch and one without, both at the model's phase and score.
     - Specification, Search and Clock gating

A search with ``scan_en`` at 1 and ``test_mode`` at 0, which was meant to catch mutant 12, was tried in search_gating and left out.
It cannot catch the mutant (above), and on the routed netlist ``scan_en`` at 1 puts every flop on its scan input, so gate simulation of the final netlist failed on it in candidate run r34 while the RTL and the synthesized netlist passed.
On the RTL it also showed that every gate whose SCE is ``scan_en`` is then open, the wrap gates included, so a code with a bit change was found at a wrong phase with about an eighth of its score, as specified for a pin used in scan shift alone.
The races are judged from the pins: the cycle in which the core takes a command is inferred from the step at which the outcome changes, and the stop and start writes are assumed to take as long to reach the core as the W1C writes.
A loss in the same cycle as an IRQ_ENABLE write that clears bit 3 is not run, and every loss comes from preloaded sums with silent inputs rather than from a fading signal.

Between its first two phases, lock_loss serves two more pairs of losses in the two orders of serving the interrupt (interface, Lock loss).
The first loss of each pair raises ``irq``, and the host's two accesses are then timed around the second loss.
In the recommended order the W1C of bit 3 is taken 36 cycles before the loss and the LOCK_LOST read's 16th edge comes 45 cycles after it.
The read must return a count of 2 with the first channel of the pair, bit 3 must be set again with ``irq`` high, and the read for that extra interrupt must return 0.
In the other order the read's 24th edge comes 187 cycles before the loss and the W1C is taken 196 cycles after it.
The read must return the first loss alone, and after the W1C IRQ_STATUS must read 0, ``irq`` must stay low and LOCK_LOST must hold the second loss with a count of 1.
The run fails if a loss is not between the two accesses.
In the recommended order this is seen at ``irq``, which falls for the W1C and rises for the loss before the read's 16th edge.
In the other order the flag is already set, so the loss is taken to come at its E read plus the latency measured on the run's first loss, which the three earlier losses of the part repeat on both lanes.
A loss outside that window would change the first read's count, raise ``irq`` after the W1C or leave LOCK_LOST at 0, and all three are checked.
A copy of the RTL whose W1C of bit 3 also clears LOCK_LOST fails the run in both orders.
The part adds only the 12 context writes of its preload to the run (24 us of 3.43 ms), because its losses fall in the wait for the second phase.

The clamps of the DC removal were reached in release 1.3 only by chance, by the ADC noise that the resets run met after its resets; the revision 1 bench reads LOCK_LOST after each reset, which moves that run's later steps by one SPI read, and the clamps were then not reached (lines 1,579 of 1,583 covered in candidate run r34), so lock_loss now drives them on purpose.
Sign-off's function checks of revision 1 (``make eco-bench``) then cover every line (1,583) and 798 of 800 branches, the two left being the ones that release 1.3 leaves too (an ``else`` in the acquisition engine and one in the code window).
The twelve runs took 35 seconds alone and 43 to 51 seconds with the machine loaded, against the 40 seconds that the check asks for, so the note of the bench check stands in the run's report.
The mutant check drew from the patched RTL and caught 28 of 30 over all modules and 17 of 20 in control logic.
Mutant 101 of release 1.3 (correlator 9's wrap gate enable held at 0) is in the draw and is caught by search_gating, which fails with the message ``code 0 at h 1017, correlator 9 POS: read 800ea406, expected 800ea405``.
Mutant 12 is in the draw and survives, as explained above, and so do 19, 98, 100 (``pass_begins`` held at 0 in the code window, release 1.2's mutant 103) and 107, none of which changes a result.
Both survivors of release 1.3 stay in ``signoff/pending`` for release 1.3's draw.

Tape-out base
=============

The tape-out base changes no logic, so its sign-off configuration runs revision 1's bench, gate-level runs, coverage and mutants on the patched copy of revision 1, with the base's routed netlist as the final netlist.
Run r37 passed every run on both netlists (33 s of simulation for the twelve runs), covered every line and 798 of 800 branches, and caught 28 of 30 mutants and 18 of 20 control mutants.
Equivalence of the base's netlist with revision 1's synthesized netlist and with the RTL holds with the spares present, since no spare output is read.

The spares and decap are checked by ``make base-report`` on the final DEF against revision 1's: every cell of revision 1 in its place with its master and nets, the names and mix of each island, every spare input tied to a tie net of its island or clocked as the plan gives, every output open but the clock gate's, at most eight loads on a tie net, every new cell at most 150 um from its island's centre, inside the core and clear of the kept-out corner and the SRAM halos, and the decap's count, capacitance and ratio by region.
``make base-report-bad`` runs it on two faulty copies of the DEF, one with a spare input taken off its tie net and one with a decap moved into the kept-out corner, and each must fail with its own line.

``make base-checks`` runs every own check of revision 1 on the base's layout and views, with the chain check, the constraint check, the scan hand-off and the clock report listing the spare flops apart as flops off the chains behind tied-off gates.
Its bad case ``base-spares-bad`` links a spare flop into chain 0, renames another as an ordinary flop and puts the scan enable of a third on ``scan_en`` in a copy of the base, and the shift, capture, STIL, chain, floorplan and constraint checks must each reject it.
The clock report measures the spare flops at their gate's clock pin, since the timer gives no arrival behind a gate whose enable is a constant, and holds the pins behind the spare gates to the same slew limit, because a fix that opens such a gate clocks them as they are.

Mask list and GDS reproducibility
---------------------------------

Every step of the GDS writes zero time stamps, so that one DEF gives the same bytes each time.
KLayout otherwise writes the time into the BGNLIB and BGNSTR records, and so does the kit's seal ring script, whose output is therefore written again by ``strm2gds --no-timestamps``.
Two earlier GDS files of the base from the same DEF differed in exactly those records (567 records, 3,402 bytes of hour, minute and second) and nowhere else.
Two builds from the base's final DEF now give the same file (md5 ``28c5420992ce7910e729e5c1836be65a``) and the same intermediate files.
The rewrite changes the order of cells and shapes in the file but not the layout: the XOR against the base's earlier GDS shows no difference on any layer, and ``strmcmp`` finds the two layouts identical, texts included.

``make rev2-mask-list`` compares the base's GDS with revision 2's (``MASK_BASE_GDS`` and ``MASK_NEW_GDS``) by XOR of the flattened top cells, layer by layer in tiles of 150 um on four threads.
It writes the area of difference of each layer, named from the kit's layer properties, to ``build/rev2/masks/mask_list.tsv`` with a short report beside it.
A metal-only revision may differ on Metal1 to Metal5 and Via1 to Via4 alone, and the list fails if any of the layers below differs, in any datatype, fill included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - layers
   * - wells and buried layers
     - NWell, PWell, nBuLay, nBuLayCut, RedBuLay, isoNWell
   * - implants and their blocks
     - nSD, pSD, EXTBlock, NLDB, PLDB, NLDD, PLDD, NExt, PExt, NExtHV, PExtHV, INLDPWL
   * - front end
     - Activ, ThickGateOx, GatPoly, SalBlock, Cont
   * - above Metal5
     - TopVia1, TopMetal1, TopVia2, TopMetal2, MIM, Vmim, Passiv

Of these the base draws Activ, GatPoly, Cont, pSD, NWell, SalBlock, ThickGateOx, EXTBlock and the top metals and vias.
The others are the kit's drawing layers of the same classes, which a cell of the kit could bring in, and SalBlock is taken with the front end because the salicide block is made before the contacts.
MIM, Vmim and Passiv are masks as well, outside the nine that the revision may redo.
Markers and labels (such as prBoundary, DigiBnd and the pin texts) are listed when they differ and do not fail the list, and texts are not compared since they make no mask.
``make rev2-mask-list-bad`` moves the lowest sg13g2_nand2_1 of a copy of the base by one site (0.48 um) in x, and the list must fail and name Activ.

.. list-table:: Mask lists against the base
   :header-rows: 1
   :widths: 34 16 34 16

   * - new GDS
     - layers differing
     - base layers differing
     - time
   * - the base itself
     - 0
     - none
     - 96 s
   * - the base from the earlier recipe
     - 0
     - none
     - 85 s
   * - revision 1
     - 22
     - Activ, GatPoly and their fill, Cont, pSD, NWell
     - 101 s
   * - the base with one cell moved
     - 6
     - Activ, GatPoly, Cont, pSD
     - 97 s

Revision 1 fails, as it must, since the base adds decap and spare cells to it, and its Activ and GatPoly fill differ with them.

Revision 2
==========

Revision 2 changes the tape-out base in its metals alone, with nine spares of island 17, and ``make rev2-checks`` runs every own check of the base on its layout, routed netlist and views, with its twice-patched sources and its chain record.
The four-state bench of those sources expects ID ``0x0C4D0102`` and runs on the RTL and on the routed netlist.
The spares that the change connects are listed from its pin listing, and only those are ordinary cells to the scan shift, capture and STIL checks, the chain check and the floorplan check's scan rules.
So spare_17_flop_0 stands on chain 3 between ``result1_pos[4]`` and ``result0_pos[4]`` of the peak detector, and every other spare flop must still be off the chains with its scan input and enable tied low.
Chain 3 then holds 2,043 flops, and the flush test in STIL is written again from the new record.
The own checks also require the record to be the base's with the used flop put in, and the flush test to shift each chain by its length in the record.
The clock report times the used flop at its own clock pin, on its leaf of the settings clock, and the 32 unused spare flops at their gates as in the base.

The bad cases of the base and of revision 1 run on revision 2's files, and three more belong to revision 2.
``rev2-spares-bad`` runs the base's bad case of spare flops with the used spares listed, and every check must reject the three faulty spare flops as in the base.
``rev2-used-spares-bad`` runs the scan checks on revision 2 as it is, with a list that leaves out spare_17_flop_0, and each must reject that flop, so that it passes only as a used spare; a list that names a tie cell must stop them.
The length check must fail on a copy of the flush test that gives chain 3 the base's length, and the clock report's check of the used flop must fail on the base, where that flop is still behind its island's gate.

``make rev2-report`` is the report of spares and decap as a change of the base.
It lists each pin of the used spares with its net in the layout against the change's listing and the spares left in each island, and it requires every cell of the base, decap and filler among them, in its place with its master and every pin on its net of the base but those that the change connects.
The base report's checks still hold for the unused spares: every input tied to a tie net of the island and every output open.
``make rev2-report-bad`` must fail on a copy of the listing without spare_17_xor2_0, which the layout still connects, and on the base's two faulty layouts, a spare input taken off its tie net and a decap moved into the kept-out corner.
``make rev2-picture`` draws the nets that the change routes over the cells of the base, with island 17 enlarged beside them.

Testbench and mutants of revision 2
-----------------------------------

The revision 2 bench is revision 1's bench with the patch of ``eco/rev2/bench.patch``, run on the copy in ``build/rev2/src`` that carries revision 1's patches and then revision 2's (``make rev2-src``), by sign-off's configuration ``signoff/taranto_ocm_rev2.toml``.
Its data lie in the copy's ``tests/cases``, written by ``model/gen_cases.py --revision 2``, which adds ``loss_alarm.hex`` to revision 1's files.
With ``--revision 0`` and ``--revision 1`` the generator still writes the frozen files and revision 1's files byte for byte.
The model's ``Pins`` class holds CONTROL, IRQ_ENABLE, IRQ_STATUS, the buffer flags and LOCK_LOST, and gives ``irq`` and ``alarm`` after each ``clk`` edge from the state that the edge before left, with a W1C in the cycle of a loss leaving the flag set.
Every run reads ID as ``0x0C4D0102``, and the spi run reads CONTROL back as ``0x3F`` after a write of ones, as ``0x23`` after a write with loss_alarm and both lane_run bits, and as ``0x13`` after loss_alarm is cleared.
``tests/four_state_tb.sv`` expects the new ID through ``eco/rev2/own_benches.patch``, and no other own bench reads ID.
The twelve runs are the most that sign-off's bench check allows, so the new test, loss_alarm, follows the buffer test in the buffer run after a reset.

loss_alarm preloads 16 channels that lose lock at chosen visits of both lanes with silent inputs, and keeps bit 3 of IRQ_ENABLE set except in the last event.
For each of 13 events it compares both pins after each of 64 ``clk`` edges, from 16 cycles before the loss cycle, with the levels that the model gives, and then reads LOCK_LOST against the model.
The loss cycle is the edge that sets IRQ_STATUS.lock_lost, one cycle before ``irq`` rises.
It is the lost channel's E read plus the latency that the first event measures at ``irq`` (15 cycles on the RTL), and lane B's losses in events 4 to 6 confirm it on the other lane.

A write is placed by its 48th SCLK edge, which the bench puts half a ``clk`` period after a chosen edge.
With IRQ_STATUS.lock_lost set and loss_alarm at 0, the first event writes CONTROL to set loss_alarm and takes the cycles from that edge to the edge at which CONTROL takes the write from the rise of ``alarm``, one cycle later.
A write that clears loss_alarm and one that sets it again must move ``alarm`` at the same distance, and a W1C of lock_lost then gives the distance for IRQ_STATUS at the fall of ``irq``, with ``alarm`` required to fall in the same cycle.
Both distances are 4 cycles on the RTL, and every later write is placed from them.
In each race the write is taken one cycle before, in and one cycle after the loss cycle, and the last of the three gives another outcome than the first two, which confirms the placement.

.. list-table:: Events of loss_alarm
   :header-rows: 1
   :widths: 10 26 26 38

   * - event
     - ahead of the loss
     - placed request
     - required, with the model
   * - 0
     - alarm_enable 1, loss_alarm 0
     - none, then the calibrating writes
     - ``irq`` rises one cycle after the loss cycle and ``alarm`` stays low. After the writes LOCK_LOST still holds the loss.
   * - 1 to 3
     - both enables 0, flag clear
     - CONTROL write that sets loss_alarm, taken in cycle -1, 0 or +1 of the loss
     - ``alarm`` rises in cycle +1, +1 and +2, with ``irq`` in cycle +1
   * - 4 to 6
     - loss_alarm 1, flag set by a lane B loss 10 cycles earlier
     - W1C of lock_lost, taken in cycle -1, 0 or +1
     - ``alarm`` and ``irq`` drop for cycle 0 alone, stay high, or fall in cycle +2. LOCK_LOST counts both losses with lane B's channel.
   * - 7 to 9
     - loss_alarm 1, flag clear
     - W1C of lock_lost, taken in cycle -1, 0 or +1
     - ``alarm`` rises in cycle +1, and in the third event falls again in cycle +2
   * - 10
     - both enables 1, unf_a set
     - W1C of lock_lost, taken in cycle +24
     - ``alarm`` stays high, ``irq`` rises in cycle +1 and falls in cycle +25, LOCK_LOST unchanged
   * - 11
     - both enables 1, unf_a set
     - W1C of unf_a in cycle +24
     - ``alarm`` stays high on lock_lost alone
   * - 12
     - loss_alarm 1, alarm_enable 0, IRQ_ENABLE 0
     - none
     - ``alarm`` rises in cycle +1, ``irq`` stays low

Before event 10, unf_a is set by eight suppressed data clock pulses of port A with both enables at 0.
A write of loss_alarm alone must leave ``alarm`` low, and a write that adds alarm_enable, placed as above, must raise it one cycle after CONTROL takes it.
Lane A skips sweeps during the underflow, so the later events use lane B.

Two core resets follow, with ``alarm`` high from lock_lost alone after event 12 and then from unf_a alone, set again by suppressed pulses with both enables at 1.
Each reset is placed from the pin: ``rst_n`` falls half a period after the edge 1,024 cycles after ``alarm`` rose, and ``alarm`` must be 0 1 ns later.
After the release the first transactions read STATUS, CONTROL (``0x3``), IRQ_STATUS, LOCK_LOST and IRQ_ENABLE at their reset values, and with both enables written again ``alarm`` must stay low for 512 cycles.
The pin monitor also requires ``alarm`` to be 0 in every reset cycle.

``make rev2-mutants`` copies ``build/rev2/src`` under ``build/rev2_mutants``, once unmutated and once for each mutant below, each a ``sed`` script on the copy's ``rtl/register_file.sv``.
It runs the spi and buffer runs on every copy, two copies at a time, and fails unless the unmutated copy passes both and every mutant fails one of them.
A script that changes nothing in the file fails the target, and ``make rev2-mutants-bad`` requires a comment-only change to fail it as a survivor.

.. list-table:: Mutants of revision 2
   :header-rows: 1
   :widths: 28 42 30

   * - mutant
     - change
     - caught by
   * - ``loss_term_dropped``
     - ``alarm`` without the loss_alarm term
     - buffer (calibration)
   * - ``loss_alarm_ignored``
     - lock_lost drives ``alarm`` whatever loss_alarm
     - buffer (event 0)
   * - ``loss_term_needs_alarm_enable``
     - the loss term also needs alarm_enable
     - buffer (events 1 to 3)
   * - ``loss_term_needs_irq_enable``
     - the loss term also needs IRQ_ENABLE bit 3
     - buffer (event 12)
   * - ``loss_term_early``
     - the loss term also takes the loss pulse, one cycle ahead of the flag
     - buffer (events 1 and 4)
   * - ``bit5_not_read``
     - CONTROL reads bit 5 as 0
     - spi
   * - ``bit5_not_written``
     - writes leave bit 5 unchanged
     - spi, buffer
   * - ``bit5_reset_to_1``
     - CONTROL resets to ``0x23``
     - buffer (after the resets)
   * - ``id_of_revision_1``
     - ID reads ``0x0C4D0101``
     - spi, buffer
   * - ``w1c_clears_lock_lost``
     - a W1C of lock_lost also clears LOCK_LOST
     - buffer (LOCK_LOST after events 0 and 4)
   * - ``w1c_beats_loss``
     - a W1C in the cycle of a loss clears the flag
     - buffer (events 5 and 8)
   * - ``alarm_kept_in_reset``
     - ``alarm`` holds its level in reset
     - spi, buffer (pin monitor)

All twelve were caught and the unmutated copy passed, in about 13 seconds on the simulator.
Sign-off's function checks of revision 2 (``build/signoff_rev2_bench``) passed every run, covered every line (1,583) and 798 of 800 branches, the same two as revision 1, and caught 28 of 30 mutants over all modules and 17 of 20 in control logic, with the survivors of revision 1's draw.
Their draw held no mutant of the alarm logic, which the mutants above cover.
The twelve runs took 32 seconds of simulation, and 42 seconds in a second run on a loaded machine, where the bench check notes the 40 seconds that it asks for.
The buffer run simulates 821 us against revision 1's 390 us and took 0.45 to 0.67 seconds of that.

The races are run at one phase of the SCLK edge to the core clock, with the distances measured once, rather than swept over phases as in lock_races.
The W1C of unf_a in event 11 is placed with IRQ_STATUS's distance, which its outcome does not depend on, and the rise of ``alarm`` from unf_a before the second reset is not placed.
Only unf_a serves as the buffer source in loss_alarm, and the buffer run's own test covers the other three flags with loss_alarm at 0.

Revision 3
==========

Revision 3 changes revision 2 in its metals alone, with five combinational spares of island 28, and keeps revision 2's clock tree and chains.
``make rev3-checks`` runs revision 2's own checks on revision 3's layout, routed netlist, views and thrice-patched sources, with the spares of both changes listed as used, so spare_17_flop_0 still stands on chain 3 and every check of the base and of revision 2 applies unchanged.
The four-state bench expects ID ``0x0C4D0103`` through ``eco/rev3/own_benches.patch``.
``make rev3-report`` and ``make rev3-report-bad`` are revision 2's report and its bad cases on revision 3's layout, with the listings of both changes as one change of the base.
``make rev3-paths`` reports slack, slew and wires through the 16 changed nets on revision 2 and on revision 3, and ``make rev3-picture`` draws the nets over revision 2's cells (``doc/images/rev3_nets.png``).
``make rev3-change-bad`` gives slot 0's hold-off ``code_done_pulse`` alone, and the change script's own simulation must then reject slot 0's next state.

Testbench and mutants of revision 3
-----------------------------------

The revision 3 bench is revision 2's bench with the patch of ``eco/rev3/bench.patch``, run on the copy in ``build/rev3/src`` (``make rev3-src``) by ``signoff/taranto_ocm_rev3.toml``.
Every run reads ID as ``0x0C4D0103``.
The new test, result_races, follows search_slots in the search_slots run after a reset, since sign-off's bench check allows twelve runs.
It takes its codes, positions and scores from the search_slots case, whose twelve scores all differ, so an old score can always be told from a new one.

Each code of a search writes its slot exactly ``NUM_PASSES x 512`` cycles after the code before, and the ``irq`` of code 0, with only ``code_done`` enabled, rises two edges after its write, which gives the write edge of every later code.
Each later code takes one step: a RESULTn_SCORE read whose 16th SCLK edge lies at a chosen offset from the write edge.
Six offsets half a period apart, an eighth of a period off the clock edges, span three cycles around the write, for each slot once with the slot valid before the write and once with it freed by an earlier SCORE read.
Two more steps in each direction read the other slot's SCORE in the write's cycle, and that clear must still be taken.
Each step reads the score, then RESULTn_POS and IRQ_STATUS, and must give one of the interface's outcomes.

.. list-table:: Outcomes of a SCORE read against a write of its slot
   :header-rows: 1
   :widths: 22 26 26 26

   * - slot before the write
     - before
     - same cycle
     - after
   * - valid
     - old score, valid 1, no overrun
     - old score, valid 1, overrun
     - new score, valid 0, overrun
   * - free
     - old score, valid 1, no overrun
     - old score, valid 1, no overrun
     - new score, valid 0, no overrun

Outcomes must not go back as the offset grows, each slot and case must see at least one "before" and one "after", and the "same cycle" outcomes must lie within one period.
On revision 3 every slot and case gave 2 before, 2 in the write's cycle and 2 after, and all 4 cross reads fell in a write's cycle.
On the same bench with revision 2's peak detector the run fails with 10 errors: each read in the write's cycle returns the old score and leaves ``valid`` at 0.

::

   ERROR 18634601.6 ns: search 0 code 6: SCORE read of slot 0 (valid before the write) -73.63 ns from the write edge read 00004705 (old 00004705, new 00004085), then POS valid 0 and overrun 1
   result_races: slot 0 valid: 2 before, 0 in the write's cycle, 2 after, 2 with no consistent outcome
   run search_slots: 10 errors

The search_slots run now simulates 38 ms, about three times as long as before, which sign-off's gate-level runs feel most.
The placement rests on two latencies of the RTL, a read's sample three edges after the first clock edge that follows its 17th SCLK edge and ``irq`` two edges after a write, which the 2, 2, 2 split confirms.
The sweep is run at the bench's one SCLK period of 40 ns.

``make rev3-mutants`` runs revision 2's mutant rules on ``build/rev3/src`` with the spi and search_slots runs, and ``make rev3-mutants-bad`` requires revision 2's comment-only change to survive them.

.. list-table:: Mutants of revision 3
   :header-rows: 1
   :widths: 34 46 20

   * - mutant
     - change
     - caught by
   * - ``clear0_not_suppressed``, ``clear1_not_suppressed``
     - revision 2's clear of the slot
     - search_slots
   * - ``slot0_qualifier_of_slot1``, ``slot1_qualifier_of_slot0``
     - the clear held off after a write of the other slot
     - search_slots
   * - ``result_slot_polarity_swapped``
     - both qualifiers take ``result_slot`` inverted
     - search_slots
   * - ``slot0_qualifier_dropped``, ``slot1_qualifier_dropped``
     - the clear held off after a write of either slot
     - search_slots (cross reads)
   * - ``suppressed_in_write_cycle``
     - the hold-off in the write's cycle instead of the next
     - search_slots
   * - ``suppressed_after_last_code_only``
     - the hold-off after ``search_done`` alone
     - search_slots
   * - ``clear0_beats_write``, ``clear1_beats_write``
     - a clear in the write's cycle wins over the write
     - search_slots
   * - ``id_of_revision_2``
     - ID reads ``0x0C4D0102``
     - spi, search_slots
   * - ``overrun_ignores_read``
     - a write overruns a slot that a read of the cycle before has freed
     - search_slots

All thirteen were caught and the unmutated copy passed, in 68 seconds.
Sign-off's function checks of revision 3 in run r43 passed every run on the RTL and, from three random starts and from all ones, on the resynthesised and the final netlists. They covered every line and 798 of 800 branches and caught 28 of 30 mutants over all modules and 17 of 20 in control logic, with no mutant of the changed logic in the draw.
The gate-level runs of search_slots on the final netlist took about 20 minutes each, the longest of the bench.

Layout rules beyond sign-off
============================

Sign-off's DRC runs the kit's deck with density and without the kit's extra rules, which it leaves out for a
design of this size.
The extra rules are run on the release GDS by the same command with ``[decks] extra_rules`` set in a copy of
the configuration, ``--only drc``.
The first such run, on the GDS of run r14, took 39 minutes and found one rule broken, with every other extra
rule clean:

::

   fail rule/GFil.j: 27314 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'

The front-end fill tile had its Activ square's upper and lower edges 0.1 um inside its outer GatPoly bars.
They now stand 0.2 um inside, and the run on the release GDS with that fill passed with every extra rule
clean, in 41 minutes (``runs/excerpts/r15_drc_extra_rules.txt``).
The same run on the tape-out base's GDS of run r37, with its 65,897 decap cells, passed with every extra rule clean in 39 minutes, and the kit's antenna deck and its stricter copy found no marker on it (``runs/excerpts/r37_drc_extra_rules.txt``, ``runs/excerpts/r37_antenna_deck.txt``, run with ``RELEASE_GDS`` set to the base's GDS).
Revision 1's GDS was not run against them; the base differs from it only in its new cells and its 201 rerouted nets.
Revision 3's GDS of run r43 passed the extra rules with every rule clean in 43 minutes, and both antenna decks found no marker on it (``runs/excerpts/r43_drc_extra_rules.txt``, ``runs/excerpts/r43_antenna_deck.txt``).

Limits
======

The sign-off bench varies the data clock by up to 5 ns and in the buffer run; the long run with one cycle of sample jitter that review finding 6 asks for is ``make bench-jitter``.
The replay latency of 4 cycles cannot be seen at the pins alone, so the project's own benches measure it at the snapshot macro pins and the correlator input registers.
The workload checks its results words with sums chosen so that any live sample input within the FE_SHIFT 15 range leaves them unchanged, so its contexts are not compared.
The chip bench exercises test mode (``test_mode`` = 1) only in the start-up reset pulse and in the SPI read of the spi_test_mode run, with ``scan_en`` at 0.
Scan shift and capture are simulated on the routed netlist by the project's own checks.
A search that wraps through seed 0 is started but its results are not compared.
The upper clamp of the code loop (``code_phase`` 65535) cannot be reached, because F' is at most 33,278 at an epoch and ``corr`` at most 16,383.

