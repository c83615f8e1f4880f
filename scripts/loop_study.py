#!/usr/bin/env python3
"""Code loop gains and chip-rate offset range of one clean channel, run on the reference model."""

import argparse
import math
import multiprocessing
import os
import pathlib
import random
import sys
import time

# one thread per worker, because the search's matrix products would otherwise take every core
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ocm_model as model  # noqa: E402

TONE_WORD = 1 << 30
ADC_PEAK = 8191
SNAPSHOT_START = model.HALF_CHIPS
# CHAN_START is written 512 samples (1.1 ms) after the capture ends
START_DELAY = 512
# the search keeps a 67 MB table per code in each worker, so the runs draw from a few codes
CODE_SEEDS = (0x155, 0x0F3, 0x1A7, 0x2C5, 0x301, 0x3E9)
RUNS = 4
FIRST_LOCK = 3

# gains study
FE_SHIFTS = (8, 9, 10, 11)
AMPLITUDES = (2, 3, 5, 8, 12, 20, 31, 50, 80, 125)
K_PHASES = tuple(range(0, 9))
K_RATES = (8, 12, 13, 14, 15)
# the frame completes by epoch 44 at the latest
GAIN_PERIODS = 44

# offset study
OFFSET_SHIFT = 8
OFFSET_AMPLITUDES = (2, 5, 12, 31, 80, 125)
OFFSET_PERIODS = FIRST_LOCK + 8
COARSE_PPM = (50, 100, 200, 300, 400, 600)
RESOLUTION_PPM = 10

# reported observations
RESET_GAINS = (4, 8)
OBSERVED_LEVELS = (5, 50)
OBSERVED_GAINS = tuple((k_phase, k_rate) for k_phase in (6, 7, 8) for k_rate in (14, 15))
OBSERVED_SHIFTS = (9, 10)
OBSERVED_OFFSETS = (-188, -80, 50, 172, 250, 400)
OFFSET_GAINS = tuple((k_phase, k_rate) for k_phase in (5, 6, 7) for k_rate in (13, 14, 15))

SUMMARY_GAINS = ((4, 8), (6, 14), (8, 15), (5, 13), (3, 15), (2, 14), (2, 15), (1, 15), (0, 15))


def adc_amplitude(amplitude, fe_shift):
    """ADC peak that gives a baseband amplitude: four mixer products of 2047 / 2 each, shifted by 10 + fe_shift."""
    return amplitude * (1 << (10 + fe_shift)) / 4094


def reachable(amplitude, fe_shift):
    return adc_amplitude(amplitude, fe_shift) <= ADC_PEAK


class Signal:
    """ADC words of a DBPSK pilot on a 450 kHz tone, its code resampled at the chip-rate offset."""

    def __init__(self, seed, adc_peak, angle, start, ppm, identifier):
        self.chips = [model.chip_value(chip) for chip in model.code_bits(seed)]
        self.scale = (1 + ppm * 1e-6) / 8
        self.start = start
        self.carrier = [adc_peak * math.cos(math.pi / 2 * index + angle) for index in range(4)]
        self.frame = model.frame_bits(identifier)
        self.origin = 0
        self.signs = [1]

    def position(self, conversion):
        return (conversion - self.start) * self.scale

    def word(self, conversion):
        period, chip = divmod(int(self.position(conversion)), model.CODE_CHIPS)
        while len(self.signs) <= period:
            flip = self.frame[(len(self.signs) - self.origin) % model.FRAME_BITS]
            self.signs.append(-self.signs[-1] if flip else self.signs[-1])
        value = self.signs[period] * self.chips[chip] * self.carrier[conversion & 3]
        return model.clamp(round(value), -8192, 8191)


class Stream:
    def __init__(self, signal, fe_shift):
        self.signal = signal
        self.front_end = model.FrontEnd(tone_word=TONE_WORD, fe_shift=fe_shift)
        self.samples = []
        self.conversion = 0

    def extend(self, count):
        while len(self.samples) < count:
            sample = self.front_end.push(self.signal.word(self.conversion))
            self.conversion += 1
            if sample is not None:
                self.samples.append(sample)


def run_parameters(amplitude, run):
    """Code, ID, carrier phase and code phase of one run, the same for every FE_SHIFT, gain and offset."""
    rng = random.Random(f"loop study {amplitude} {run}")
    seed = rng.choice(CODE_SEEDS)
    identifier = rng.getrandbits(16)
    angle = rng.uniform(0, 2 * math.pi)
    # the run number sets the chip edge within a baseband sample, 0 to 3 conversions
    start = -(4 * rng.randrange(model.HALF_CHIPS) + run % 4 + rng.random())
    frame_delay = rng.randrange(4)
    return seed, identifier, angle, start, frame_delay


def acquire(fe_shift, amplitude, ppm, run, periods):
    """The run's stream, and the channel start at the sample that the search's epoch_index names."""
    seed, identifier, angle, start, frame_delay = run_parameters(amplitude, run)
    signal = Signal(seed, adc_amplitude(amplitude, fe_shift), angle, start, ppm, identifier)
    stream = Stream(signal, fe_shift)

    # capture and search
    stream.extend(SNAPSHOT_START + model.SNAPSHOT_SAMPLES)
    snapshot = stream.samples[SNAPSHOT_START:SNAPSHOT_START + model.SNAPSHOT_SAMPLES]
    _, _, epoch_index = model.search_code(snapshot, seed, SNAPSHOT_START % model.HALF_CHIPS)

    # start, with the frame's flag at decision 2 to 5; the signs made so far cover only the snapshot, so the new
    # origin moves only the bits that the channel decodes
    written = SNAPSHOT_START + model.SNAPSHOT_SAMPLES + START_DELAY
    first = written + (epoch_index - written) % model.HALF_CHIPS
    signal.origin = round(signal.position(4 * first) / model.CODE_CHIPS) + 1 + frame_delay
    stream.extend(first + int(periods * model.HALF_CHIPS * 1.03) + 64)
    return stream, seed, identifier, epoch_index, first


def code_error(stream, index, context):
    """Chips by which the code phase stored at sample index leads the signal at the next sample, whose four
    conversions start half a conversion before 4 x index + 4."""
    truth = stream.signal.position(4 * index + 3.5) % model.CODE_CHIPS
    error = (context.code_phase / model.PHASE_FULL - truth + model.CODE_CHIPS / 2) % model.CODE_CHIPS
    return error - model.CODE_CHIPS / 2


def started_chip(seed, epoch_index, gains):
    chip = model.Chip()
    chip.gains = model.LoopGains(k_phase=gains[0], k_rate=gains[1])
    chip.ports[0].start = (0, seed, epoch_index)
    return chip, chip.ports[0]


def track(stream, seed, identifier, epoch_index, first, gains, periods):
    """Epochs of one channel: (epoch of the loss or 0, ID decoded, worst code error in chips from the third epoch
    on, lowest and highest code_rate)."""
    chip, port = started_chip(seed, epoch_index, gains)
    epochs = 0
    decoded = False
    worst = 0.0
    rates = (0, 0)
    for index in range(first, len(stream.samples)):
        port.sample_index = index % model.HALF_CHIPS
        chip.visit(port, 0, stream.samples[index])
        if not chip.epochs:
            continue
        result = chip.epochs.pop()[2]
        epochs += 1
        context = port.contexts[0]
        if result.frame_complete and result.frame_good and result.identifier == identifier:
            decoded = True
        rates = (min(rates[0], context.code_rate), max(rates[1], context.code_rate))
        if epochs < FIRST_LOCK:
            continue
        worst = max(worst, abs(code_error(stream, index, context)))
        if not result.locked:
            return epochs, decoded, worst, rates
        if epochs == periods:
            return 0, decoded, worst, rates
    raise RuntimeError(f"stream ended after {epochs} of {periods} epochs while the channel was locked")


def trace(amplitude, run, gains, ppm=0, limit=GAIN_PERIODS):
    """Loop terms of one run at FE_SHIFT 8, up to the loss of lock: (epoch, D, F', corr, code_phase, code_rate,
    locked, code error in chips)."""
    stream, seed, _, epoch_index, first = acquire(8, amplitude, ppm, run, limit)
    chip, port = started_chip(seed, epoch_index, gains)
    rows = []
    for index in range(first, len(stream.samples)):
        port.sample_index = index % model.HALF_CHIPS
        dumped = port.contexts[0].copy()
        chip.visit(port, 0, stream.samples[index])
        if not chip.epochs:
            continue
        result = chip.epochs.pop()[2]

        # the dump's sums and F' are those of the visit, replayed on a copy
        model.correlate(dumped, stream.samples[index])
        model.advance(dumped)
        difference = model.magnitude_sum(dumped.early) - model.magnitude_sum(dumped.late)
        correction = model.clamp(difference >> gains[0], -16384, 16383)
        context = port.contexts[0]
        rows.append((len(rows) + 1, difference, dumped.code_phase, correction, context.code_phase, context.code_rate,
                     result.locked, code_error(stream, index, context)))
        if len(rows) == limit or (len(rows) >= FIRST_LOCK and not result.locked):
            return rows
    raise RuntimeError("stream ended before the traced epochs")


def trace_lines(rows):
    lines = ["epoch  D        F'     corr    code_phase  code_rate  locked  error_chips"]
    for epoch, difference, advanced, correction, code_phase, code_rate, locked, error in rows:
        lines.append(f"{epoch:5d}  {difference:7d}  {advanced:5d}  {correction:6d}  {code_phase:10d}  {code_rate:9d}  "
                     f"{locked:6d}  {error:+11.3f}")
    return lines


def first_dump(task):
    amplitude, run = task
    return task, trace(amplitude, run, RESET_GAINS, limit=1)[0]


def run_case(task):
    part, fe_shift, amplitude, ppm, run, gains_list, periods = task
    stream, seed, identifier, epoch_index, first = acquire(fe_shift, amplitude, ppm, run, periods)
    outcomes = [(gains,) + track(stream, seed, identifier, epoch_index, first, gains, periods) for gains in gains_list]
    return task, outcomes


def case_tasks(part, fe_shift, amplitude, ppm, gains_list, periods):
    return [(part, fe_shift, amplitude, ppm, run, tuple(gains_list), periods) for run in range(RUNS)]


def run_tasks(pool, tasks, points):
    """Adds the outcomes to points, keyed (part, fe_shift, amplitude, ppm, gains) with one entry per run."""
    for task, outcomes in pool.imap_unordered(run_case, tasks):
        part, fe_shift, amplitude, ppm, run = task[:5]
        for gains, lost, decoded, worst, rates in outcomes:
            points.setdefault((part, fe_shift, amplitude, ppm, gains), []).append((run, lost, decoded, worst, rates))
    for outcomes in points.values():
        outcomes.sort()
    return points


def passed(outcomes):
    """Runs that kept lock from the third epoch on and, over the long runs, decoded their ID."""
    return sum(1 for _, lost, decoded, _, _ in outcomes if not lost and decoded)


def held(outcomes):
    return sum(1 for _, lost, _, _, _ in outcomes if not lost)


def gain_grid():
    return [(k_phase, k_rate) for k_phase in K_PHASES for k_rate in K_RATES]


def shift_levels(fe_shift):
    return [amplitude for amplitude in AMPLITUDES if reachable(amplitude, fe_shift)]


# gains

def gains_study(pool):
    tasks = []
    for fe_shift in FE_SHIFTS:
        for amplitude in shift_levels(fe_shift):
            tasks += case_tasks("gains", fe_shift, amplitude, 0, gain_grid(), GAIN_PERIODS)
    return run_tasks(pool, tasks, {})


def level_outcomes(points, gains, amplitude):
    outcomes = []
    for fe_shift in FE_SHIFTS:
        outcomes += points.get(("gains", fe_shift, amplitude, 0, gains), [])
    return outcomes


def widest_range(points, gains):
    """Longest run of amplitude levels with every run passed at every FE_SHIFT, as (low, high), or None."""
    good = [passed(level_outcomes(points, gains, amplitude)) == len(level_outcomes(points, gains, amplitude))
            for amplitude in AMPLITUDES]
    best = None
    for low in range(len(AMPLITUDES)):
        for high in range(low, len(AMPLITUDES)):
            if not good[high]:
                break
            if best is None or high - low > best[1] - best[0]:
                best = (low, high)
    return None if best is None else (AMPLITUDES[best[0]], AMPLITUDES[best[1]])


def candidates(points):
    """Gains whose range of levels is the widest of the grid."""
    ranges = {gains: widest_range(points, gains) for gains in gain_grid()}
    widths = {gains: AMPLITUDES.index(span[1]) - AMPLITUDES.index(span[0])
              for gains, span in ranges.items() if span}
    if not widths:
        raise SystemExit("no gains lock at any amplitude level")
    widest = max(widths.values())
    return [gains for gains in gain_grid() if widths.get(gains) == widest], ranges


# chip-rate offset

def offset_holds(points, gains, amplitude, ppm):
    outcomes = points[("offset", OFFSET_SHIFT, amplitude, ppm, gains)]
    return held(outcomes) == len(outcomes)


def coarse_limit(points, gains, amplitude, sign):
    """Last coarse offset held and the first one lost, held meaning that every smaller offset held too."""
    low = 0
    for ppm in COARSE_PPM:
        if not offset_holds(points, gains, amplitude, sign * ppm):
            return [low, ppm]
        low = ppm
    return [low, None]


def offset_study(pool, gains_list):
    """Coarse sweep of every candidate, then bisection of the chosen gains to RESOLUTION_PPM."""
    points = {}
    tasks = []
    for amplitude in OFFSET_AMPLITUDES:
        for ppm in (0,) + COARSE_PPM + tuple(-ppm for ppm in COARSE_PPM):
            tasks += case_tasks("offset", OFFSET_SHIFT, amplitude, ppm, gains_list, OFFSET_PERIODS)
    run_tasks(pool, tasks, points)

    # the chosen gains hold the widest offset in the worst direction, then in all directions together, then
    # make the smaller phase corrections
    directions = [(amplitude, sign) for amplitude in OFFSET_AMPLITUDES for sign in (1, -1)]

    def score(gains):
        limits = [coarse_limit(points, gains, amplitude, sign)[0] for amplitude, sign in directions]
        return min(limits), sum(limits), gains[0]

    chosen = max(gains_list, key=score)
    brackets = {direction: coarse_limit(points, chosen, *direction) for direction in directions}
    while True:
        wanted = {direction: (low + high) // 2 for direction, (low, high) in brackets.items()
                  if high is not None and high - low > RESOLUTION_PPM}
        if not wanted:
            break
        tasks = []
        for (amplitude, sign), ppm in wanted.items():
            tasks += case_tasks("offset", OFFSET_SHIFT, amplitude, sign * ppm, [chosen], OFFSET_PERIODS)
        run_tasks(pool, tasks, points)
        for (amplitude, sign), ppm in wanted.items():
            brackets[(amplitude, sign)][0 if offset_holds(points, chosen, amplitude, sign * ppm) else 1] = ppm
    return chosen, brackets, points, score


def observed_offsets(pool):
    tasks = []
    for amplitude in OFFSET_AMPLITUDES:
        for ppm in OBSERVED_OFFSETS:
            tasks += case_tasks("observed", OFFSET_SHIFT, amplitude, ppm, OFFSET_GAINS, OFFSET_PERIODS)
    return run_tasks(pool, tasks, {})


# output

def table_lines(points):
    lines = ["\t".join(["part", "fe_shift", "amplitude", "adc_amplitude", "k_phase", "k_rate", "ppm", "periods",
                        "runs", "no_loss", "id_decoded", "loss_epoch_by_run", "worst_error_chips", "lowest_code_rate",
                        "highest_code_rate"])]
    for key in sorted(points):
        part, fe_shift, amplitude, ppm, gains = key
        outcomes = points[key]
        periods = GAIN_PERIODS if part == "gains" else OFFSET_PERIODS
        losses = ",".join(str(outcome[1]) for outcome in outcomes)
        decoded = sum(1 for outcome in outcomes if outcome[2]) if part == "gains" else "-"
        values = [part, fe_shift, amplitude, round(adc_amplitude(amplitude, fe_shift)), gains[0], gains[1], ppm,
                  periods, len(outcomes), held(outcomes), decoded, losses,
                  f"{max(outcome[3] for outcome in outcomes):.3f}", min(outcome[4][0] for outcome in outcomes),
                  max(outcome[4][1] for outcome in outcomes)]
        lines.append("\t".join(str(value) for value in values))
    return lines


def ratio(outcomes, count=passed):
    return f"{count(outcomes)}/{len(outcomes)}"


def summary_lines(gain_points, chosen, ranges, choices, score, brackets, offset_points, observed, first_dumps):
    span = ranges[chosen]
    lines = [f"recommended gains: K_phase {chosen[0]}, K_rate {chosen[1]}, "
             f"every run passed at baseband amplitudes {span[0]} to {span[1]}"]
    lines.append("candidates (widest level range), coarse offset limit in the worst direction and summed:")
    for gains in choices:
        worst, total, _ = score(gains)
        lines.append(f"  {gains[0]}/{gains[1]}  levels {ranges[gains][0]}-{ranges[gains][1]}  {worst} ppm  {total} ppm")

    lines.append(f"runs passed over {GAIN_PERIODS} code periods, by FE_SHIFT (levels, ADC peak), "
                 "then gains K_phase/K_rate:")
    lines.append("  " + " ".join(f"{gains[0]}/{gains[1]}" for gains in SUMMARY_GAINS))
    for fe_shift in FE_SHIFTS:
        levels = shift_levels(fe_shift)
        cells = [ratio([outcome for amplitude in levels
                        for outcome in gain_points[("gains", fe_shift, amplitude, 0, gains)]])
                 for gains in SUMMARY_GAINS]
        lines.append(f"  {fe_shift} ({levels[0]}-{levels[-1]}, {adc_amplitude(levels[0], fe_shift):.0f}-"
                     f"{adc_amplitude(levels[-1], fe_shift):.0f}) " + " ".join(cells))
    lines.append("the same by baseband amplitude, every FE_SHIFT that reaches it:")
    for amplitude in AMPLITUDES:
        cells = [ratio(level_outcomes(gain_points, gains, amplitude)) for gains in SUMMARY_GAINS]
        lines.append(f"  {amplitude} " + " ".join(cells))

    lines.append(f"FE_SHIFT served by {chosen[0]}/{chosen[1]} (baseband levels, ADC peak), and every gain pair that "
                 "passed all runs at all levels of the FE_SHIFT:")
    for fe_shift in FE_SHIFTS:
        levels = [amplitude for amplitude in shift_levels(fe_shift) if span[0] <= amplitude <= span[1]]
        if not levels:
            continue
        everywhere = [gains for gains in gain_grid() if all(
            passed(outcomes) == len(outcomes) for outcomes in
            (gain_points[("gains", fe_shift, amplitude, 0, gains)] for amplitude in shift_levels(fe_shift)))]
        lines.append(f"  {fe_shift} {levels[0]}-{levels[-1]} {adc_amplitude(levels[0], fe_shift):.0f}-"
                     f"{adc_amplitude(levels[-1], fe_shift):.0f}  "
                     + " ".join(f"{gains[0]}/{gains[1]}" for gains in everywhere))

    # the loop sees only baseband samples, so FE_SHIFT should matter only through the rounding
    differences = []
    for gains in gain_grid():
        for amplitude in AMPLITUDES:
            counts = [passed(gain_points[("gains", fe_shift, amplitude, 0, gains)]) for fe_shift in FE_SHIFTS
                      if reachable(amplitude, fe_shift)]
            differences.append(max(counts) - min(counts))
    changed = [difference for difference in differences if difference]
    lines.append(f"gain and amplitude points whose runs passed differ between FE_SHIFT settings: {len(changed)} of "
                 f"{len(differences)}, by at most {max(changed, default=0)} runs")

    lines.append(f"chip-rate offset, {chosen[0]}/{chosen[1]}, FE_SHIFT {OFFSET_SHIFT}, lock held over "
                 f"{OFFSET_PERIODS - FIRST_LOCK} code periods (last held, first lost, ppm):")
    for amplitude in OFFSET_AMPLITUDES:
        cells = []
        for sign in (-1, 1):
            low, high = brackets[(amplitude, sign)]
            cells.append(f"{sign * low} {sign * high if high else 'none'}")
        lines.append(f"  amplitude {amplitude}: " + ", ".join(cells))

    # observations
    lines.append("observation 1, reset gains, FE_SHIFT 8, amplitudes "
                 f"{OBSERVED_LEVELS[0]} to {OBSERVED_LEVELS[1]}:")
    outcomes = [outcome for amplitude in AMPLITUDES if OBSERVED_LEVELS[0] <= amplitude <= OBSERVED_LEVELS[1]
                for outcome in gain_points[("gains", 8, amplitude, 0, RESET_GAINS)]]
    epochs = sorted(outcome[1] for outcome in outcomes if outcome[1])
    lines.append(f"  lost {len(epochs)} of {len(outcomes)}, loss at epochs {epochs}, code_rate "
                 f"{min(outcome[4][0] for outcome in outcomes)} to {max(outcome[4][1] for outcome in outcomes)}")
    lines.append("  first epoch by sign of D (F' at that epoch, runs, runs lost, code_rate after it):")
    for name, test in (("D < 0", lambda difference: difference < 0), ("D = 0", lambda difference: difference == 0),
                       ("D > 0", lambda difference: difference > 0)):
        group = [(key, row) for key, row in first_dumps.items() if test(row[1])]
        if not group:
            continue
        lost = sum(1 for (amplitude, run), _ in group
                   if gain_points[("gains", 8, amplitude, 0, RESET_GAINS)][run][1])
        lines.append(f"    {name}: F' {sorted(set(row[2] for _, row in group))}, {len(group)}, {lost}, "
                     f"{min(row[5] for _, row in group)} to {max(row[5] for _, row in group)}")
    outcomes = [outcome for fe_shift in OBSERVED_SHIFTS for amplitude in shift_levels(fe_shift)
                for gains in OBSERVED_GAINS for outcome in gain_points[("gains", fe_shift, amplitude, 0, gains)]]
    lines.append(f"observation 2, K_phase 6 to 8, K_rate 14 to 15, FE_SHIFT 9 and 10: passed {ratio(outcomes)}, "
                 f"by level:")
    for amplitude in shift_levels(min(OBSERVED_SHIFTS)):
        level = [outcome for fe_shift in OBSERVED_SHIFTS if reachable(amplitude, fe_shift) for gains in OBSERVED_GAINS
                 for outcome in gain_points[("gains", fe_shift, amplitude, 0, gains)]]
        lines.append(f"  {amplitude} {ratio(level)}")
    lines.append("observation 3, K_phase 5 to 7, K_rate 13 to 15, FE_SHIFT 8, lock held over "
                 f"{OFFSET_PERIODS - FIRST_LOCK} code periods, by offset then by amplitude {OFFSET_AMPLITUDES}:")
    for ppm in OBSERVED_OFFSETS:
        cells = [ratio([outcome for gains in OFFSET_GAINS for outcome in observed[("observed", OFFSET_SHIFT,
                                                                                    amplitude, ppm, gains)]], held)
                 for amplitude in OFFSET_AMPLITUDES]
        total = [outcome for amplitude in OFFSET_AMPLITUDES for gains in OFFSET_GAINS
                 for outcome in observed[("observed", OFFSET_SHIFT, amplitude, ppm, gains)]]
        lines.append(f"  {ppm:+d} ppm {ratio(total, held)}: " + " ".join(cells))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=pathlib.Path, help="TSV of every point")
    parser.add_argument("--summary", type=pathlib.Path, help="short text summary")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--trace", type=int, nargs="+", metavar="VALUE",
                        help="AMPLITUDE RUN K_PHASE K_RATE [PPM]: print the loop terms of one run at FE_SHIFT 8, "
                             "up to the loss of lock, and stop")
    arguments = parser.parse_args()
    model.self_test()
    if arguments.trace:
        if len(arguments.trace) not in (4, 5):
            parser.error("--trace takes AMPLITUDE RUN K_PHASE K_RATE and an optional PPM")
        amplitude, run, k_phase, k_rate = arguments.trace[:4]
        ppm = arguments.trace[4] if len(arguments.trace) == 5 else 0
        print("\n".join(trace_lines(trace(amplitude, run, (k_phase, k_rate), ppm))))
        return
    if not arguments.table or not arguments.summary:
        parser.error("--table and --summary are required")

    began = time.time()
    times = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        gain_points = gains_study(pool)
        choices, ranges = candidates(gain_points)
        times.append(time.time() - began)
        chosen, brackets, offset_points, score = offset_study(pool, choices)
        times.append(time.time() - began - sum(times))
        observed = observed_offsets(pool)
        levels = [amplitude for amplitude in AMPLITUDES if OBSERVED_LEVELS[0] <= amplitude <= OBSERVED_LEVELS[1]]
        first_dumps = dict(pool.map(first_dump, [(amplitude, run) for amplitude in levels for run in range(RUNS)]))
        times.append(time.time() - began - sum(times))
    elapsed = time.time() - began

    command = " ".join(["scripts/loop_study.py"] + sys.argv[1:])
    lines = [f"# generated by {command}"] + table_lines({**gain_points, **offset_points, **observed})
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text("\n".join(lines) + "\n")

    lines = [f"command: {command}",
             f"wall time: {elapsed:.0f} s on {arguments.jobs} processes (gains {times[0]:.0f} s, "
             f"offsets {times[1]:.0f} s, observed offsets {times[2]:.0f} s)"]
    lines += summary_lines(gain_points, chosen, ranges, choices, score, brackets, offset_points, observed,
                           first_dumps)
    arguments.summary.parent.mkdir(parents=True, exist_ok=True)
    arguments.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
