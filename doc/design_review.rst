=============
Design review
=============

Each row is a fault found in the plan before design work, with the case that shows it, its severity, the fix taken in the specification, and the test or run that covers it.
Rows 13 to 16 come from a second pass over the specification, rows 17 to 24 from a review of the clock gating plan of release 1.3 (specification, Clock gating), rows 25 to 31 from a review of the revision 1 ECO plan (specification, Revision 1) against the requirements, the new interface text and the routed database of release 1.3, rows 32 to 39 from a review of the tape-out base plan (specification, Tape-out base) against the requirements, the kit's cell data and the routed database of revision 1, rows 40 to 50 from a review of the revision 2 plan (specification, Revision 2) against the requirements, the base's spare and island tables and the first routing of the change, and row 51 from a sweep of a host read across a result write on revision 2's RTL.
A figure names the run that produced it.
The sign-off testbench is ``tb/ocm_tb.sv``, and its runs are selected with ``+test=``.

.. list-table::
   :header-rows: 1
   :widths: 4 31 8 33 24

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - One station on the code-window chain between correlators 7 and 8 pairs word a with the window of word a - 1 in correlators 8 to 15. Four phases of every pass are never tested, and a channel found there is reported 2 chips late and never locks.
     - serious
     - The window and the pass and epoch flags travel with the data word through the same registers to every correlator. An assertion at each correlator input compares their tags.
     - ``+test=search_slots``, a channel at each correlator slot of a pass found at its true phase, and ``tests/replay_latency_tb.sv`` (``make replay-latency``: 4 cycles on both ports)
   * - 2
     - A data bit change at snapshot sample 1023 cancels the peak at the true phase (A(2 x 1023 - 2046) = 0). A quarter of all searches lose 6 dB or more.
     - serious
     - Each correlator splits its sums where its hypothesis's code wraps, and the score is max(A(S1 + S2), A(S1 - S2)).
     - ``+test=search_slots`` with a bit change at mid-snapshot, found at full score
   * - 3
     - An SPI reset released through a synchronizer on SCLK loses the first two bits of every command, because SCLK is idle while CS_N is high and edges 1 and 2 clock the synchronizer.
     - serious
     - The SPI domain is released directly by ``rst_n`` while CS_N is high. CS_N high only marks the next edge as the first of a transaction.
     - ``+test=resets`` for the first command after reset, ``+test=spi`` for back-to-back commands
   * - 4
     - The host may raise CS_N 20 ns after the last bit, but the core needs up to 28 ns to take the command, so a search start is lost or read as zero.
     - serious
     - A completed command is held in a register that only ``rst_n`` clears until the core takes it. The minimum gap between transactions is 100 ns.
     - ``+test=spi``, CS_N raised at the earliest allowed time at 16 core clock phases
   * - 5
     - With all 64 channels of both ports at one epoch, 128 dumps arrive in 256 cycles. Queues would need 8,000 to 16,000 flip-flops, or the same channels are dropped every period and never lock, and a dropped dump turns into a wrong bit rather than an erasure.
     - serious
     - One 256-cycle sweep frame for both lanes, a loop unit that takes a channel every two cycles in fixed slots, and loop and decoder results written back in the same visit. Nothing is queued or dropped.
     - ``+test=epoch_all``, checking every channel's loop update and bit
   * - 6
     - Waiting for the last write-back stretches a sweep to 260 cycles against a 256-cycle sample interval. The sample buffer overflows after about 128 samples and every channel slips half a chip.
     - serious
     - Exactly 256 reads per sweep with no gap, a two-entry elastic buffer primed to one entry, and sticky overflow and underflow flags.
     - ``+test=buffer`` (underflow, overflow, stretch, and a late start on both ports with one cycle of jitter, in which every frame must consume exactly one sample on each port), the flags checked at the end of every run, and ``+test=jitter_long`` (``make bench-jitter``): the capture, tracking and workload runs and 8,388,608 frames of both lanes with up to one ``clk`` period of jitter on each data clock, every flag clear and one consumed sample per frame on both ports. The run found that a data clock resuming two conversions after the core release, with its edges about 296 ns after the convert edges, set unf_b under the same jitter, because the buffer was never primed; a read now takes an entry only once one was held 64 cycles before the read point, and ``make bench-jitter-late-start`` passes
   * - 7
     - The search goal of 65,536 cycles holds only for 16 or more correlators, yet the sizing rule may choose 12 to 15. At 24 it accepts a search 49% slower than the count allows, and one idle cycle between codes also misses it.
     - serious
     - The goal is ceil(2046 / N) x 512 for the chosen N, locked with it. Codes follow each other with no idle cycle, and the peak detector holds two results. The floor of N stays at 12, since 12 to 24 correlators are accepted with the search time in inverse proportion.
     - ``FIGURE search_cycles`` from ``+test=workload`` against the locked goal: 87,552 cycles at 12 correlators, against the goal locked at 87,552 for the chosen 12
   * - 8
     - The clock entry slot was 24 um wide and led nowhere. Snapshot A covered it and overhung context B1, so the lanes reached the loop unit by a 2.2 mm detour that was sized as 1 mm.
     - serious
     - Macros flush with their pad edges, a 104 um channel between the context pairs that opens north beside snapshot A, and the loop unit placed there.
     - ``make check-floorplan`` in CI, and the lengths in the bus plan taken from a routed layout (``make bus-plan``)
   * - 9
     - 2046 = 4 x 511 + 2, so snapshot word 511 was never written and every four-state replay scored X.
     - moderate
     - The snapshot holds 2,048 samples. Samples 2,046 and 2,047 are masked in the correlation.
     - ``+test=capture`` in four-state simulation, with no unknown result, and ``make check-four-state``
   * - 10
     - More pad sites face macros or the kept-out corner than there are supply pads, and a route along the east edge inside the core would cross the kept-out corner.
     - moderate
     - Pad wires that face a macro run in the 60 um gap between the pad ring and the core. Supply pads take those sites where possible.
     - the sign-off routing check, and ``make check-floorplan`` for shapes in the kept-out corner, and the bus plan's check of the routed wires
   * - 11
     - Two decoder writes per channel in an epoch burst keep the single-port results SRAM busy for 256 cycles, and a host read waits 56 SCLK periods.
     - moderate
     - Time slots with at most one decoder write per visit in even cycles and the host in odd cycles.
     - ``+test=epoch_all``, reading results over SPI during an all-channel epoch
   * - 12
     - The 64,000-cell ceiling is twice the 32,000 planned, and synthesis settings that move the count by half could take it to 96,000.
     - moderate
     - None. The ceiling guards against runaway synthesis. The 32,000-cell target is held by the cell count of the first synthesis and by the sizing rule.
     - the cell count in the README's table of targets and ``make check-size`` (36,495 cells at synthesis, run r22)
   * - 13
     - A search result had no time reference and no path into the lane. The capture and one code's search take 2,304 samples, and 2,304 mod 2,046 = 258 half-chips, so tracking would start 129 chips off.
     - serious
     - Each port counts ``sample_index`` modulo 2046, a capture records ``snap_index`` at snapshot sample 0, and each result carries ``epoch_index = (snap_index - h) mod 2046``. CHAN_START loads the channel at the visit whose sample index equals ``epoch_index``.
     - ``+test=capture`` and ``+test=tracking``
   * - 14
     - Nothing initialized the context and results SRAMs, so the host could read a false ID or lock after power-up.
     - serious
     - An initialization sweep in frame 0 clears every context and results word and then sets STATUS.ready. Results reads before ready return 0, a channel start clears the ID word and a stop clears the status word.
     - ``+test=resets``
   * - 15
     - CS_N sampled on SCLK like MOSI could not clear the bit counter after an aborted transfer, since no SCLK edge comes while CS_N is high, so every later command was misframed.
     - serious
     - CS_N high sets a start flag asynchronously, so the first rising edge of the next transaction restarts the bit counter. The flag is released on the falling edge after that, so its recovery and removal are timed against SCLK with half a period of margin, and MOSI meets only a capture flop at the pad. The set is held inactive in test mode.
     - ``+test=spi``, aborting after every bit count from 1 to 47
   * - 16
     - Scan capture between clock domains was untimed in both modes.
     - moderate
     - Mode shift holds ``test_mode`` = 1, leaves ``scan_en`` free and has no asynchronous clock exceptions, so shift and capture paths, crossings included, are timed for setup and hold.
     - sign-off timing in mode shift at every corner (setup +1.379 ns, hold +0.112 ns, run r22)
   * - 17
     - The code window's prepare gate, with the enable first written as "search start, pass start, code advance or fill", stays closed at the end of a capture, which is when a search with capture starts the code window. The first such search after reset then replays against seed 0 and reports the requested seed.
     - serious
     - The enable is the RTL's load condition of the bank, ``start | pass_begins | (advance_left != 0) | filling``, where ``start`` includes the end of a capture.
     - ``+test=capture`` (a capture search) and ``+test=workload``, on the RTL and the routed netlist
   * - 18
     - With SCE driven by ``scan_en | test_mode``, every new gate is open whenever ``test_mode`` = 1. In an SPI read in test mode (``+test=spi_test_mode``) the register file's ``read_data`` is loaded at edge 21 but taken by the SPI slave at edge 24, and an open gate reloads it at edges 22 and 23 from the window data.
     - serious
     - The new gates take SCE from ``scan_en`` alone, so with ``scan_en`` = 0 they work as in mode ``func`` in test mode too.
     - ``+test=spi_test_mode`` on the RTL and the routed netlist
   * - 19
     - With SCE held at 1 through capture, no stuck-at fault on a new gate's enable or on the holding that replaced an enable multiplexer could be detected by scan.
     - moderate
     - As row 18: capture cycles run with the functional enables. The 12 gates of release 1.2 keep ``scan_en | test_mode``.
     - ``make check-scan-capture`` (one capture cycle of the routed netlist against its own next state)
   * - 20
     - The wrap gate with the enable "a valid word that holds the code wrap" also loads at the second wrap of a pass. For hypothesis 2045 (correlator 5 of the last pass) S1 then equals the total and S2 is 0, so the score is wrong.
     - moderate
     - The enable is the RTL's ``input_valid & take_wrap``, the first wrap of the pass only.
     - ``+test=search_slots`` and the equivalence of the routed netlist with the RTL
   * - 21
     - The plan's figure of 42 mW could not be derived from its own numbers: 1,368 of the 2,883 flip-flops were already gated, the leaf buffers' share was not given, and snapshot port B's gate is open in 78% of the workload.
     - moderate
     - The expectation is derived in the specification from the flip-flops, port B's open share and the leaf buffers' 6.2 mW, as a range of 41 to 43 mW.
     - sign-off's power check on the release run
   * - 22
     - A gate whose bank spans the die is early by more than the 0.5 ns stated: each snapshot port's read words sit at the SRAM and its station words about 966 um away, and the dump chain spans the correlator row.
     - moderate
     - Each snapshot port has a gate at the SRAM (``read_word``) and one at the station (``station_word``). The clock-gating setup check of sign-off's timing is the criterion for every gate.
     - sign-off timing at the slow and fast corners in both modes
   * - 23
     - Three enables were named by events that lie one cycle apart (code done, ``snap_done`` set, an access of the macro), and the later reading loses the load.
     - minor
     - Every enable is named by its RTL signals in the specification's table.
     - ``+test=workload``, ``+test=spi`` and ``make replay-latency``
   * - 24
     - The stated range of 4.5 to 5.6 uW for a free-running flip-flop did not cover eight rows of the plan's own table (3.8 to 4.5 uW).
     - minor
     - The range is stated as 3.8 to 6.3 uW.
     - ``scripts/power_groups.py`` on the release run
   * - 25
     - The new flops were to join the chain whose nearest flop lies closest. Every chain flop near the register file is on chain 2 or 3, so the chains would end at about 2,038, 2,037, 2,039 and 2,055 flops, where the chain check allows a spread of one.
     - moderate
     - Each chain takes its share of the 21 new flops (6, 5, 5 and 5), nearest pairs first, so the chains hold 2,042, 2,042, 2,043 and 2,042 flops.
     - ``make check-chains`` and the scan shift simulation on the ECO layout
   * - 26
     - Every free-running leaf that drives flops near the register file already drives eight pins (the leaf of ``irq_status[2:0]`` included), and the only nets with room there feed clock gates and arrive 0.73 to 0.80 ns before the registers that the new flops feed.
     - moderate
     - A new clock pin joins only a leaf that drives flops and has room within 100 um, else a new leaf buffer, a copy of the nearest leaf's, on the nearest net of the tree with room. Sign-off times every path of the layout, the subtrees that gain a load included.
     - the ECO's clock report of each new flop's arrival against its neighbours, and sign-off's setup and hold in both modes at every corner
   * - 27
     - A loss that arrives after the host reads LOCK_LOST and before it writes 1 to IRQ_STATUS.lock_lost leaves LOCK_LOST valid with no interrupt pending until the next loss.
     - moderate
     - The interface gives the order: write 1 to bit 3 first, then read LOCK_LOST. A loss between them is counted in the read and sets the flag again. Bit 3 stays W1C, as revision 1 defines it.
     - ``+test=lock_loss`` of the revision 1 bench. A loss between the W1C and the read is returned by the read and sets bit 3 again, and one between the read and the W1C stays in LOCK_LOST with bit 3 clear and ``irq`` low.
   * - 28
     - The interface said that the host finds every channel that lost lock from LOCK_LOST and the status words, but a second lost channel can relock within three code periods, and a status word is not written at an epoch that ends a good frame.
     - moderate
     - The interface states that LOCK_LOST names the first lost channel only and what the status words can show after a loss.
     - none; a statement of the interface, no logic changed
   * - 29
     - The event path was given as 0.9 mm. ``decision_valid`` is ``valid[4]``, which stands beside the loop unit's pipeline gate, 1.22 mm from the register file's IRQ registers.
     - minor
     - The figure is corrected. One cycle still holds with no station (about 1.4 ns of repeated wire).
     - sign-off setup at the slow corner on the ECO layout
   * - 30
     - The rows near the register file are full of filler cells, so the new cells had no free site with every cell of release 1.3 locked.
     - minor
     - The ECO removes the fillers before it places the new cells and places them again after routing.
     - the ECO's placement check and sign-off's placement and DRC checks
   * - 31
     - A read of LOCK_LOST aborted after its 17th edge, or repeated after a bus error, clears the register and the losses are gone.
     - minor
     - The interface names LOCK_LOST beside RESULTn_SCORE among the reads that an abort does not undo, and the host rereads its channels' status words after such an error.
     - none; a statement of the interface, no logic changed
   * - 32
     - A spare flop whose clock pin is tied low is a register with no clock. The timer's setup check reports it as an unclocked register pin (one flop, tie cell on ``CLK``, tried in the timer), so sign-off's constrained check fails in both modes for the planned 62 spare flops.
     - serious
     - Each island's flop takes its clock from the island's spare clock gate, whose clock pin joins the leaf of the core clock with room nearest to the island, among the leaves that clock registers alone. The gate's enable and test enable are tied low, so the flop sees no edge.
     - sign-off's constrained and clocks checks on the base (run r36)
   * - 33
     - ``clkbuf_11_39__f__00463_`` cannot take the ``sg13g2_buf_2`` footprint in place: ``_29534_`` abuts its right side, and the free site on its left would move its origin, so the frozen placement fails.
     - serious
     - No cell is resized. ``eco_leaf_3`` takes its clock from ``clknet_11_41__f__00463_``, whose ``sg13g2_buf_2`` drove three loads, and the ``sg13g2_buf_1`` keeps the three leaves it drove in release 1.3.
     - sign-off's frozen check (no cell moved or resized) and the clock report before and after, at every corner (run r36)
   * - 34
     - A change to the clock tree moves the clock at the registers below it (26 registers, 59 ps earlier at the slow corner for the planned resize), and no stage of the base times the result. Revision 1's hold slack at the fast corner is 0.10 ns.
     - moderate
     - The base's timing is read on sign-off's extraction and compared with revision 1 at every corner in the run record. A spare clock gate joins only a leaf that clocks registers alone, beside that leaf's pin, so no gate or buffer below a leaf moves.
     - sign-off's slack check on the base, setup and hold in both modes at every corner (run r36)
   * - 35
     - The island's cells have 35 inputs, not 30, so four tie cells at eight pins each leave three inputs floating.
     - moderate
     - The clock pins of the gate and the flop are not tied, and an island holds one flop, which leaves 28 tied inputs and four ties per island (132 in all).
     - the report of spares and decap: every spare input driven by a tie or a clock, at most eight loads per tie (``make base-report`` and its bad case)
   * - 36
     - The reach of an island was given as 200 um, with 0.35 ns for a ``_1`` gate into 70 fF. The slow-corner Liberty gives 0.41 ns (``inv_1``) to 0.89 ns (``o21ai_1``) for that load.
     - moderate
     - The reach of a ``_1`` gate is 100 um (about 40 fF, 0.25 to 0.5 ns), and the island's ``sg13g2_buf_2`` drives any longer leg.
     - none; a figure of the metal-only procedure, which the next revision's timing checks
   * - 37
     - The metal-only procedure reconnected only the clock and scan data of a spare flop put to use, so its ``RESET_B`` would stay low and its ``SCE`` would stay low in shift, which breaks its chain.
     - moderate
     - The procedure joins a used flop's ``RESET_B`` to the core reset tree, its ``SCE`` to the ``scan_en`` tree and its ``SCD`` into a chain, and a used clock gate's ``SCE`` to the ``scan_en`` tree.
     - none; the procedure, which the next revision follows
   * - 38
     - The frozen table keeps the clock trees, and the spare flops and clock gates join them, so the frozen check fails on every new tree cell.
     - moderate
     - The frozen table names ``spare_*`` and ``eco_leaf_3`` under its exceptions, with the reason.
     - sign-off's frozen check on the base (run r36)
   * - 39
     - A decap ratio of 5 lets the edge's charge move the rail by V / 6 (200 mV), over the 10% that the slow corner's 1.08 V allows.
     - minor
     - The aim is a ratio of 9, which keeps that step within 10% of 1.2 V from the decap alone. The intrinsic capacitance is left as margin.
     - the report of spares and decap, ratio in total and by region (``make base-report``)
   * - 40
     - The stage ripped up every net of the base whose pins changed and routed it again whole, so the settings clock leaf went from 72 um on Metal2 and Metal3 to 164 um on Metal4 and Metal5, its five sinks arrived 36 ps later, and 16 nets of the base changed where one branch each would do.
     - moderate
     - A net of the base that only gains pins keeps its wires, put back from the base's DEF ahead of the routing session, and gains one branch. Seven nets are kept so, and only the nine that lose a pin are routed again. The settings sinks now arrive 28 ps later, with a 96 um branch to the flop.
     - the stage's log (``nets to route: 25, 7 of them with their wires kept``), the DEF of run r40 against the base's (every segment of the seven nets kept, one of them extended), ``make rev2-paths``
   * - 41
     - The fill recipe keeps Activ and GatPoly fill 1.1 um off every via, so a via moved outside the cell rows would change a base mask, and sign-off's frozen check compares DEFs, which hold no fill.
     - moderate
     - The mask list, which XORs the base's GDS and revision 2's layer by layer, is a prerequisite of revision 2's sign-off and fails on any difference on a base layer or a top metal. The recipe stays the shared one.
     - ``make rev2-mask-list`` ahead of ``make rev2-signoff`` in ``make signoff``, and ``make rev2-mask-list-bad`` (one cell moved by a site)
   * - 42
     - Revision 2 was not in ``make signoff``, its only sign-off run was partial, and the kit's extra DRC rules and antenna decks had not run on its GDS although its metal fill changed.
     - moderate
     - ``make signoff`` builds revision 2 from the base and runs its sign-off and own checks, and the extra rules and antenna decks run on its GDS.
     - whole sign-off runs r40 and r41, ``make drc-extra-rules`` and ``make antenna-deck`` on revision 2's GDS
   * - 43
     - Chain 3 holds 2,043 flops in revision 2, against 2,042 in the base's chain record, STIL flush test and hand-off, and the base's own checks reject a spare flop on a chain.
     - moderate
     - The chain record, scan hand-off and STIL flush test are written again from revision 2's chain record, and the own checks accept a spare flop on a chain only where revision 2's change lists it as used.
     - ``make rev2-checks`` (scan shift, capture and STIL flush on the routed netlist, and their bad cases)
   * - 44
     - Scripts that also build release 1.3, revision 1 and the base changed: the final stage's gate report, the GDS recipe and the own checks' scan scripts.
     - moderate
     - The final stage reports a gate that clocks nothing as such, the GDS recipe writes zero time stamps, and the scan scripts take the list of used spares as an option. Each change leaves the earlier layouts' DEFs as they were.
     - the release run r41 (final DEFs of release 1.3, revision 1 and the base equal to their records), and the XOR of the base's GDS before and after the recipe change
   * - 45
     - The slack table named seven endpoints only, and ``irq_status[3]`` and ``net881`` reach 0.40 and 0.46 ns of slew, beyond the 100 um that a ``_1`` driver was planned to serve.
     - moderate
     - ``flow/rev2_paths.tcl`` reports the worst setup and hold slack through every changed net and its slew, on the base and on revision 2. Both long legs start at their drivers, far from any island, so a spare buffer cannot shorten them, and both stay within the Liberty limits.
     - ``make rev2-paths`` and ``make rev2-paths-bad``, sign-off's electrical check in run r40
   * - 46
     - The script that finds the change checks its wiring against revision 1's nets with a term added or removed, not against revision 2's RTL.
     - minor
     - The specification states that the proof is sign-off's equivalence with the resynthesised RTL and its comparison with the RTL.
     - sign-off's equiv and rtl checks in run r40
   * - 47
     - The new flop stands 103 um from its clock leaf's buffer, against the base's rule that a flop stands beside its leaf, and its scan data arrives from another gate's tree.
     - minor
     - The specification gives the distance, the flop's clock arrival (2.931 ns) and the shift hold slack (0.120 ns).
     - ``make rev2-paths``, the clock report of ``make rev2-checks``
   * - 48
     - The plan gave the tie net three loads, 25 rerouted nets of the base, 160 um to ``alarm``, island 17 as a register file island, and the register map kept ID ``0x0C4D0101``.
     - minor
     - The figures are corrected (two loads, 16 nets of the base and 9 new, 26 counted by sign-off, 200 um, an island of the correlators and acquisition), and the register map gives ``0x0C4D0102``.
     - the specification and the interface description against the stage's log and run r40
   * - 49
     - The used spares keep their names and dont_touch, and a tie cell of the island now drives ``eco7862``, so a later search by name would take control logic for free spares.
     - minor
     - The integration notes list the used spares and what each island has left, and the script that finds a change takes only spares whose inputs are on tie nets and whose outputs are open.
     - ``make rev2-report`` (spares used and left per island, and its bad case)
   * - 50
     - New files opened with summaries, the RTL patch turned a label into a sentence, and the plan strung facts with semicolons.
     - minor
     - The comment is the label again, and the text is split into plain sentences.
     - none; a matter of reading
   * - 51
     - A RESULTn_SCORE read that the core samples in the cycle of a write of its slot returns the old score, and its clear, sent one cycle later, takes ``valid`` from the new result. With the slot free before the write no overrun is set either, so a host that polls ``valid`` never sees that code.
     - serious
     - Revision 3 holds off the clear in the cycle after a write of the same slot, so the read's sample and its clear act as one event and the write wins (specification, Revision 3). LOCK_LOST, the only other read with a side effect, already clears in the cycle of its sample.
     - the result_races test of ``+test=search_slots``, which fails on revision 2's RTL, ``make rev3-mutants``, and sign-off's equiv and rtl checks of revision 3 in run r43
