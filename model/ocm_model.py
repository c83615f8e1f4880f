"""Bit-accurate reference model of the Taranto-OCM datapath."""

import math

HALF_CHIPS = 2046
CODE_CHIPS = 1023
SNAPSHOT_SAMPLES = 2048
G1_EPOCH = 0x3FF
PHASE_HALF = 32768
PHASE_FULL = 65536

G1_FEEDBACK = 0x204
G2_FEEDBACK = 0x3A6
G1_PREVIOUS = 0x009
G2_PREVIOUS = 0x34D

FLAG = 0x7E
FRAME_BITS = 40

# register set: 0 for releases 1.0 to 1.3, 1 adds the lock-loss interrupt and LOCK_LOST, 2 adds
# CONTROL.loss_alarm, which lets IRQ_STATUS.lock_lost drive the alarm pin
REVISION = 0
ID_BASE = 0x0C4D0100
COUNT_LIMIT = 255

# host registers that the pins follow
REG_STATUS = 0x0001
REG_IRQ_STATUS = 0x0002
REG_IRQ_ENABLE = 0x0003
REG_CONTROL = 0x0004
CONTROL_RESET = 0x00000003
ALARM_ENABLE = 1 << 4
LOSS_ALARM = 1 << 5
LOST_FLAG = 1 << 3
BUFFER_FLAGS = 0xF0


def mask(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = mask(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def bit(value, index):
    return (value >> index) & 1


def parity(value):
    return bin(value).count("1") & 1


def magnitude_sum(pair):
    return abs(pair[0]) + abs(pair[1])


# tone nco

SINE_TABLE = [round(2047 * math.sin(math.pi / 2 * (index + 0.5) / 256)) for index in range(256)]


def nco_sine(phase):
    quadrant = phase >> 8
    index = phase & 0xFF
    if quadrant == 0:
        return SINE_TABLE[index]
    if quadrant == 1:
        return SINE_TABLE[255 - index]
    if quadrant == 2:
        return -SINE_TABLE[index]
    return -SINE_TABLE[255 - index]


def nco_cosine(phase):
    return nco_sine((phase + 256) & 0x3FF)


class FrontEnd:
    def __init__(self, tone_word=0, fe_shift=8):
        self.tone_word = tone_word
        self.tone_offset = 0
        self.fe_shift = fe_shift
        self.dc_acc = 0
        self.phase = 0
        self.sum_i = 0
        self.sum_q = 0
        self.count = 0
        self.group_shift = fe_shift

    def push(self, word):
        x = signed(word, 14)
        dc = self.dc_acc >> 10
        y = clamp(x - dc, -8192, 8191)
        self.dc_acc = signed(self.dc_acc + y, 24)

        truncated = self.phase >> 22
        mixed_i = y * nco_cosine(truncated)
        mixed_q = -(y * nco_sine(truncated))
        step = self.tone_word + signed(self.tone_offset, 16)
        self.phase = mask(self.phase + step, 32)

        if self.count == 0:
            self.group_shift = self.fe_shift
        self.sum_i += mixed_i
        self.sum_q += mixed_q
        self.count += 1
        if self.count < 4:
            return None

        shift = 10 + self.group_shift
        sample = (clamp(self.sum_i >> shift, -127, 127), clamp(self.sum_q >> shift, -127, 127))
        self.sum_i = 0
        self.sum_q = 0
        self.count = 0
        return sample


# gold codes

def g1_step(state):
    return mask(state << 1, 10) | parity(state & G1_FEEDBACK)


def g2_step(state):
    return mask(state << 1, 10) | parity(state & G2_FEEDBACK)


def g1_back(state):
    return (state >> 1) | (parity(state & G1_PREVIOUS) << 9)


def g2_back(state):
    return (state >> 1) | (parity(state & G2_PREVIOUS) << 9)


def chip_bit(g1, g2):
    return bit(g1, 9) ^ bit(g2, 9)


def chip_value(chip):
    return 1 - 2 * chip


def code_bits(seed):
    g1 = G1_EPOCH
    g2 = seed
    bits = []
    for _ in range(CODE_CHIPS):
        bits.append(chip_bit(g1, g2))
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return bits


def half_chip_values(seed):
    return [chip_value(chip) for chip in code_bits(seed) for _ in range(2)]


def code_state(seed, chip):
    g1 = G1_EPOCH
    g2 = seed
    for _ in range(chip % CODE_CHIPS):
        g1 = g1_step(g1)
        g2 = g2_step(g2)
    return g1, g2


# crc and id frame

def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = mask((crc << 1) ^ 0x8005, 16)
            else:
                crc = mask(crc << 1, 16)
    return crc


def id_crc(identifier):
    return crc16([identifier >> 8, identifier & 0xFF])


def frame_bits(identifier, fcs=None):
    if fcs is None:
        fcs = id_crc(identifier)
    word = (FLAG << 32) | (identifier << 16) | fcs
    return [bit(word, FRAME_BITS - 1 - index) for index in range(FRAME_BITS)]


# channel context

class LoopGains:
    def __init__(self, k_phase=4, k_rate=8, k_tone=8, lock_shift=1):
        self.k_phase = k_phase
        self.k_rate = k_rate
        self.k_tone = k_tone
        self.lock_shift = lock_shift

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF, (value >> 12) & 0x3)

    def register(self):
        return self.k_phase | (self.k_rate << 4) | (self.k_tone << 8) | (self.lock_shift << 12)


class Context:
    SUMS = ("early", "prompt", "late", "noise")

    def __init__(self):
        self.early = (0, 0)
        self.prompt = (0, 0)
        self.late = (0, 0)
        self.noise = (0, 0)
        self.g1 = 0
        self.g2 = 0
        self.mode = 0
        self.frame_bad = 0
        self.code_phase = 0
        self.code_rate = 0
        self.ref = (0, 0)
        self.lock_count = 0
        self.dec_count = 0
        self.dec_shift = 0

    def copy(self):
        other = Context()
        other.__dict__.update(self.__dict__)
        return other

    @classmethod
    def started(cls, seed):
        context = cls()
        context.g1 = G1_EPOCH
        context.g2 = seed
        context.mode = 1
        return context

    def words(self):
        def sums(pair):
            return mask(pair[0], 19) | (mask(pair[1], 19) << 19)

        early = sums(self.early) | (self.g1 << 38) | (self.g2 << 48) | (self.mode << 58) | (self.frame_bad << 59)
        prompt = sums(self.prompt) | (self.code_phase << 38) | (mask(self.code_rate, 10) << 54)
        late = (sums(self.late) | (mask(self.ref[0], 6) << 38) | (mask(self.ref[1], 6) << 44)
                | (self.lock_count << 50) | (self.dec_count << 52) | ((self.dec_shift >> 26) << 58))
        noise = sums(self.noise) | (mask(self.dec_shift, 26) << 38)
        return [early, prompt, late, noise]

    @classmethod
    def from_words(cls, words):
        def sums(word):
            return (signed(word, 19), signed(word >> 19, 19))

        context = cls()
        early, prompt, late, noise = words
        context.early = sums(early)
        context.prompt = sums(prompt)
        context.late = sums(late)
        context.noise = sums(noise)
        context.g1 = mask(early >> 38, 10)
        context.g2 = mask(early >> 48, 10)
        context.mode = bit(early, 58)
        context.frame_bad = bit(early, 59)
        context.code_phase = mask(prompt >> 38, 16)
        context.code_rate = signed(prompt >> 54, 10)
        context.ref = (signed(late >> 38, 6), signed(late >> 44, 6))
        context.lock_count = mask(late >> 50, 2)
        context.dec_count = mask(late >> 52, 6)
        context.dec_shift = (mask(late >> 58, 6) << 26) | mask(noise >> 38, 26)
        return context


def status_word(pilot, noise, locked, frame_bad):
    return pilot | (noise << 12) | (locked << 24) | (1 << 25) | (frame_bad << 26)


def id_word(identifier):
    return identifier | (1 << 16)


def power12(pair):
    amplitude = min(magnitude_sum(pair) >> 4, 0xFFFF)
    return (amplitude * amplitude) >> 20


def reference_shift(prompt):
    largest = max(abs(prompt[0]), abs(prompt[1]))
    position = largest.bit_length() - 1 if largest else 0
    return max(0, position - 4)


class EpochResult:
    def __init__(self):
        self.decision = 0
        self.locked = 0
        self.pilot = 0
        self.noise = 0
        self.tone_step = None
        self.results_address = None
        self.results_word = None
        self.frame_complete = False
        self.frame_good = False
        self.identifier = None
        self.lost = False


def loop_update(context, advanced_phase, gains, tone_enable, tone_offset):
    """Apply one epoch dump to the context; returns (EpochResult, new tone offset)."""
    result = EpochResult()

    # code loop
    difference = magnitude_sum(context.early) - magnitude_sum(context.late)
    correction = clamp(difference >> gains.k_phase, -16384, 16383)
    new_phase = clamp(advanced_phase + correction, 0, PHASE_FULL - 1)
    new_rate = clamp(context.code_rate + (difference >> gains.k_rate), -512, 511)

    # dbpsk decision and reference
    prompt = context.prompt
    dot = prompt[0] * context.ref[0] + prompt[1] * context.ref[1]
    decision = 1 if dot < 0 else 0
    shift = reference_shift(prompt)
    new_ref = (prompt[0] >> shift, prompt[1] >> shift)

    # powers and lock
    result.pilot = power12(context.prompt)
    result.noise = power12(context.noise)
    detect = magnitude_sum(context.prompt) > (magnitude_sum(context.noise) << gains.lock_shift)
    new_lock = min(context.lock_count + 1, 3) if detect else 0
    result.locked = 1 if new_lock == 3 else 0
    if REVISION >= 1:
        result.lost = context.lock_count == 3 and new_lock < 3

    # tone loop
    if tone_enable and result.locked:
        cross = prompt[1] * context.ref[0] - prompt[0] * context.ref[1]
        error = -cross if dot < 0 else cross
        result.tone_step = error >> gains.k_tone
        tone_offset = clamp(tone_offset + result.tone_step, -32768, 32767)

    # frame decoder
    shift_register = mask((context.dec_shift << 1) | decision, 32)
    new_count = context.dec_count
    new_frame_bad = context.frame_bad
    if context.dec_count == 0:
        new_count = 1 if (shift_register & 0xFF) == FLAG else 0
    else:
        new_count = context.dec_count + 1
        if new_count == FRAME_BITS - 7:
            identifier = shift_register >> 16
            result.frame_complete = True
            result.frame_good = id_crc(identifier) == (shift_register & 0xFFFF)
            new_frame_bad = 0 if result.frame_good else 1
            new_count = 0
            result.identifier = identifier

    result.decision = decision
    context.early = (0, 0)
    context.prompt = (0, 0)
    context.late = (0, 0)
    context.noise = (0, 0)
    context.code_phase = new_phase
    context.code_rate = new_rate
    context.ref = new_ref
    context.lock_count = new_lock
    context.dec_count = new_count
    context.dec_shift = shift_register
    context.frame_bad = new_frame_bad

    if result.frame_complete and result.frame_good:
        result.results_address = 0
        result.results_word = id_word(result.identifier)
    else:
        result.results_address = 1
        result.results_word = status_word(result.pilot, result.noise, result.locked, new_frame_bad)
    return result, tone_offset


def correlate(context, sample):
    g1 = context.g1
    g2 = context.g2
    current = chip_bit(g1, g2)
    following = bit(g1, 8) ^ bit(g2, 8)
    previous = parity(g1 & G1_PREVIOUS) ^ parity(g2 & G2_PREVIOUS)
    high_half = context.code_phase >= PHASE_HALF
    chips = {
        "early": following if high_half else current,
        "prompt": current,
        "late": current if high_half else previous,
        "noise": bit(g1, 9),
    }
    for name, chip in chips.items():
        value = chip_value(chip)
        total = getattr(context, name)
        setattr(context, name, (signed(total[0] + value * sample[0], 19), signed(total[1] + value * sample[1], 19)))


def advance(context):
    total = context.code_phase + PHASE_HALF + context.code_rate
    if total >= PHASE_FULL:
        context.g1 = g1_step(context.g1)
        context.g2 = g2_step(context.g2)
        context.code_phase = total - PHASE_FULL
        return True
    context.code_phase = total
    return False


def chip_id():
    return ID_BASE + REVISION


def control_fields():
    return 0x3F if REVISION >= 2 else 0x1F


def irq_fields():
    return 0xF if REVISION >= 1 else 0x7


class LockLost:
    """LOCK_LOST: first lost channel, saturating count and valid, cleared by a read."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.valid = 0
        self.count = 0
        self.channel = 0

    def loss(self, channel):
        if self.valid:
            self.count = min(self.count + 1, COUNT_LIMIT)
        else:
            self.valid = 1
            self.count = 1
            self.channel = channel

    def word(self):
        return (self.valid << 31) | (self.count << 8) | self.channel

    def read(self):
        word = self.word()
        self.clear()
        return word


class Pins:
    """CONTROL, IRQ_ENABLE, IRQ_STATUS, the buffer flags of STATUS and LOCK_LOST, with the irq and alarm levels,
    one rising clk edge at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.irq_enable = 0
        self.irq_status = 0
        self.buffer = 0
        self.lock_lost = LockLost()
        self.irq = 0
        self.alarm = 0

    def alarm_source(self):
        buffer_term = self.control & ALARM_ENABLE and self.buffer & BUFFER_FLAGS
        loss_term = REVISION >= 2 and self.control & LOSS_ALARM and self.irq_status & LOST_FLAG
        return 1 if buffer_term or loss_term else 0

    def edge(self, write=None, loss=None, buffer=0, read_lock_lost=False):
        """The pins take the levels that the last edge left, then the registers take this edge's events:
        a host write (address, data) that lands, a lost channel, buffer flags that are set, a LOCK_LOST read.
        Returns the word that the read gives."""
        self.irq = 1 if self.irq_status & self.irq_enable else 0
        self.alarm = self.alarm_source()

        if write is not None:
            address, data = write
            if address == REG_CONTROL:
                self.control = data & control_fields()
            elif address == REG_IRQ_ENABLE:
                self.irq_enable = data & irq_fields()
            elif address == REG_IRQ_STATUS:
                self.irq_status &= ~data
            elif address == REG_STATUS:
                self.buffer &= ~(data & BUFFER_FLAGS)

        # an event in the cycle of a W1C keeps its flag set
        if loss is not None and REVISION >= 1:
            self.irq_status |= LOST_FLAG
        self.buffer |= buffer & BUFFER_FLAGS

        word = self.lock_lost.read() if read_lock_lost else None
        if loss is not None and REVISION >= 1:
            self.lock_lost.loss(loss)
        return word


class Port:
    def __init__(self, index):
        self.index = index
        self.contexts = [Context() for _ in range(64)]
        self.tone_offset = 0
        self.tone_enable = False
        self.sample_index = 0
        self.start = None
        self.stop = None


class Chip:
    """Lane, loop unit and decoder state of both ports at sweep granularity."""

    def __init__(self):
        self.ports = [Port(0), Port(1)]
        self.results = [0] * 256
        self.gains = LoopGains()
        self.epochs = []
        self.lock_lost = LockLost()
        self.lock_lost_flag = 0
        self.losses = []

    def channel(self, port, channel):
        return 64 * port + channel

    def sweep(self, port_index, sample):
        """One frame of lane port_index with a consumed sample (bi, bq)."""
        port = self.ports[port_index]
        for channel in range(64):
            self.visit(port, channel, sample)
        port.sample_index = (port.sample_index + 1) % HALF_CHIPS

    def frame(self, samples=((0, 0), (0, 0))):
        """One frame of both lanes in time order: lane A visits channel k at cycle 4k and lane B at 4k + 2."""
        for channel in range(64):
            for port_index in range(2):
                self.visit(self.ports[port_index], channel, samples[port_index])
        for port in self.ports:
            port.sample_index = (port.sample_index + 1) % HALF_CHIPS

    def idle_sweep(self, port_index):
        """One frame without a sample: only a pending stop acts."""
        port = self.ports[port_index]
        for channel in range(64):
            if port.stop == channel:
                self.stop_channel(port, channel)

    def stop_channel(self, port, channel):
        port.contexts[channel] = Context()
        self.results[2 * self.channel(port.index, channel) + 1] = 0
        port.stop = None

    def visit(self, port, channel, sample):
        number = self.channel(port.index, channel)
        if port.stop == channel:
            self.stop_channel(port, channel)
            return
        if port.start is not None and port.start[0] == channel and port.start[2] == port.sample_index:
            context = Context.started(port.start[1])
            correlate(context, sample)
            advance(context)
            port.contexts[channel] = context
            self.results[2 * number] = 0
            port.start = None
            return
        context = port.contexts[channel]
        if not context.mode:
            return
        correlate(context, sample)
        stepped = advance(context)
        if stepped and context.g1 == G1_EPOCH:
            result, port.tone_offset = loop_update(context, context.code_phase, self.gains,
                                                   port.tone_enable, port.tone_offset)
            self.results[2 * number + result.results_address] = result.results_word
            self.epochs.append((port.index, channel, result))
            if result.lost:
                self.lock_lost.loss(number)
                self.lock_lost_flag = 1
                self.losses.append(number)


# acquisition

_search_tables = {}


def _search_geometry():
    import numpy
    if "index" not in _search_tables:
        offsets = numpy.arange(HALF_CHIPS)
        _search_tables["index"] = (offsets[:, None] + offsets[None, :]) % HALF_CHIPS
        _search_tables["second"] = offsets[None, :] >= (HALF_CHIPS - offsets)[:, None]
    return _search_tables["index"], _search_tables["second"]


def search_scores(samples, seed):
    """Scores of every hypothesis h for one code over a 2048-sample snapshot."""
    import numpy
    index, second = _search_geometry()
    key = ("code", seed)
    if key not in _search_tables:
        code = numpy.array(half_chip_values(seed), dtype=numpy.float64)
        matrix = code[index]
        _search_tables[key] = (numpy.where(second, 0.0, matrix), numpy.where(second, matrix, 0.0))
        if len(_search_tables) > 40:
            for old in [name for name in _search_tables if name[0] == "code" and name != key][:8]:
                del _search_tables[old]
    first_part, second_part = _search_tables[key]
    inphase = numpy.array([sample[0] for sample in samples[:HALF_CHIPS]], dtype=numpy.float64)
    quadrature = numpy.array([sample[1] for sample in samples[:HALF_CHIPS]], dtype=numpy.float64)
    first_i = numpy.rint(first_part @ inphase).astype(numpy.int64)
    first_q = numpy.rint(first_part @ quadrature).astype(numpy.int64)
    second_i = numpy.rint(second_part @ inphase).astype(numpy.int64)
    second_q = numpy.rint(second_part @ quadrature).astype(numpy.int64)
    plus = numpy.abs(first_i + second_i) + numpy.abs(first_q + second_q)
    minus = numpy.abs(first_i - second_i) + numpy.abs(first_q - second_q)
    return numpy.maximum(plus, minus)


def search_code(samples, seed, snap_index=0):
    """Peak of one code: (h_best, score, epoch_index)."""
    scores = search_scores(samples, seed)
    best = int(scores.argmax())
    return best, int(scores[best]), (snap_index - best) % HALF_CHIPS


def search_code_direct(samples, seed, hypothesis):
    """Split sums of one hypothesis, written out as the correlator does it."""
    code = half_chip_values(seed)
    first = [0, 0]
    second = [0, 0]
    for index in range(HALF_CHIPS):
        value = code[(hypothesis + index) % HALF_CHIPS]
        target = first if index < HALF_CHIPS - hypothesis and hypothesis else second
        target[0] += value * samples[index][0]
        target[1] += value * samples[index][1]
    plus = abs(first[0] + second[0]) + abs(first[1] + second[1])
    minus = abs(first[0] - second[0]) + abs(first[1] - second[1])
    return max(plus, minus)


def num_passes(correlators):
    return -(-HALF_CHIPS // correlators)


def snapshot_words(samples):
    words = []
    for word in range(SNAPSHOT_SAMPLES // 4):
        value = 0
        for lane in range(4):
            inphase, quadrature = samples[4 * word + lane]
            value |= (mask(inphase, 8) | (mask(quadrature, 8) << 8)) << (16 * lane)
        words.append(value)
    return words


def sample_word(sample):
    return mask(sample[0], 8) | (mask(sample[1], 8) << 8)


def result_pos(epoch_index, seed):
    return epoch_index | (seed << 11) | (1 << 31)


def self_test():
    assert SINE_TABLE[0] == 6 and SINE_TABLE[1] == 19 and SINE_TABLE[255] == 2047
    assert crc16(b"123456789") == 0xFEE8
    assert id_crc(0x1234) == 0xECBB and id_crc(0x0001) == 0x8005
    assert code_bits(0x155)[:16] == [int(chip) for chip in "1010101010000001"]
    assert code_bits(0x001)[:16] == [int(chip) for chip in "1111111110011010"]
    for state in range(1, 1024):
        assert g1_back(g1_step(state)) == state
        assert g2_back(g2_step(state)) == state
    g1 = G1_EPOCH
    for count in range(1, CODE_CHIPS + 1):
        g1 = g1_step(g1)
        if g1 == G1_EPOCH:
            break
    assert count == CODE_CHIPS
    bits = code_bits(1)
    assert sum(bits) in (480, 512, 544)
    context = Context.started(0x155)
    context.prompt = (-5, 7)
    context.code_rate = -3
    context.dec_shift = 0xDEADBEEF
    assert Context.from_words(context.words()).__dict__ == context.__dict__
    samples = [((7 * index) % 255 - 127, (11 * index) % 255 - 127) for index in range(SNAPSHOT_SAMPLES)]
    scores = search_scores(samples, 0x155)
    for hypothesis in (0, 1, 1023, 2045):
        assert scores[hypothesis] == search_code_direct(samples, 0x155, hypothesis)

    pins = Pins()
    pins.edge(write=(REG_CONTROL, 0xFFFFFFFF))
    assert pins.control == control_fields()
    pins.edge(loss=3, write=(REG_IRQ_STATUS, LOST_FLAG))
    pins.edge(write=(REG_IRQ_STATUS, LOST_FLAG))
    assert pins.alarm == (1 if REVISION >= 2 else 0)
    pins.edge()
    assert pins.alarm == 0 and pins.lock_lost.word() == ((1 << 31) | (1 << 8) | 3 if REVISION >= 1 else 0)
    return True


if __name__ == "__main__":
    self_test()
    print("model self test passed")
