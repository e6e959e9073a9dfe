import dataclasses

import numpy as np

import tables

POINTS = 1024
HALF = 512
STAGES = 10
LAGS = 512
CHIPS = 10230
CODE_WORDS = 640
MAX_SEGMENTS = 120
MAX_PASSES = 8
MAX_CAPTURE = 65536
POINT_BITS = 12
ACC_BITS = 24
TWIDDLE_BITS = 10
PRODUCT_SHIFT = 2
DETECT_SHIFT = 11
SECOND_LAG_DISTANCE = 6
FORWARD_HALVING = (2, 5, 8)
WORD_MASK = (1 << 32) - 1
TOTAL_LIMIT = WORD_MASK
ACC_SATURATED = 1 << 8
INVERSE_CLIPPED = 1 << 9

CARRIER_COS = np.array(tables.CARRIER_COS, dtype=np.int64)
CARRIER_SIN = np.array(tables.CARRIER_SIN, dtype=np.int64)
REPLICA_COS = np.array(tables.REPLICA_COS, dtype=np.int64)
REPLICA_SIN = np.array(tables.REPLICA_SIN, dtype=np.int64)
ALTBOC_PHASE = np.array(tables.altboc_phases(), dtype=np.int64)
TWIDDLE_REAL, TWIDDLE_IMAG = tables.twiddles()


def rne(value, bits):
    if bits == 0:
        return value
    quotient = value >> bits
    remainder = value & ((1 << bits) - 1)
    half = 1 << (bits - 1)
    carry = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + carry


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def bitrev(address):
    result = 0
    for bit in range(STAGES):
        result |= ((address >> bit) & 1) << (STAGES - 1 - bit)
    return result


BITREV = np.array([bitrev(a) for a in range(POINTS)], dtype=np.int64)


def stage_pairs(stage):
    span = HALF >> stage
    upper = np.array([a for a in range(POINTS) if not a & span], dtype=np.int64)
    twiddle = (upper % span) << stage
    return upper, upper + span, twiddle


STAGE_PAIRS = [stage_pairs(s) for s in range(STAGES)]


def scale_bits(inverse):
    if inverse:
        return (1,) * STAGES
    return tuple(1 if s in FORWARD_HALVING else 0 for s in range(STAGES))


# configuration

@dataclasses.dataclass
class Config:
    capture_length: int
    segments: int
    passes: int
    carrier_start: int
    carrier_step: int
    code_rate: int
    code_start_chip: int
    code_start_fraction: int
    code_signs: int
    acc_shift: int
    threshold: int

    def words(self):
        return [getattr(self, field.name) for field in dataclasses.fields(self)]

    def frequency(self, pass_index):
        return (self.carrier_start + pass_index * self.carrier_step) & WORD_MASK


def check_start(config, snapshot_length, code_words):
    problems = []
    if not 1 <= config.segments <= MAX_SEGMENTS:
        problems.append(f"SEGMENTS {config.segments} outside 1 to {MAX_SEGMENTS}")
    if HALF * (config.segments + 1) > snapshot_length:
        problems.append(f"snapshot of {snapshot_length} samples is shorter than 512 (S + 1)")
    if not 1 <= config.passes <= MAX_PASSES:
        problems.append(f"PASSES {config.passes} outside 1 to {MAX_PASSES}")
    if not 0 <= config.code_start_chip < CHIPS:
        problems.append(f"CODE_START_CHIP {config.code_start_chip} outside 0 to {CHIPS - 1}")
    if len(code_words) < CODE_WORDS:
        problems.append(f"{len(code_words)} code words, {CODE_WORDS} needed")
    for name, value, width in (
        ("CARRIER_START", config.carrier_start, 32),
        ("CARRIER_STEP", config.carrier_step, 32),
        ("CODE_RATE", config.code_rate, 32),
        ("CODE_START_FRACTION", config.code_start_fraction, 32),
        ("CODE_SIGNS", config.code_signs, 8),
        ("ACC_SHIFT", config.acc_shift, 4),
        ("THRESHOLD", config.threshold, 16),
    ):
        if not 0 <= value < (1 << width):
            problems.append(f"{name} {value} does not fit {width} bits")
    if problems:
        raise ValueError("illegal start: " + ", ".join(problems))


# capture

@dataclasses.dataclass
class Snapshot:
    length: int
    words: list
    real: np.ndarray
    imag: np.ndarray
    input_power: int


def capture(beats, length):
    if not 1 <= length <= MAX_CAPTURE:
        raise ValueError(f"capture length {length} outside 1 to {MAX_CAPTURE}")
    count = -(-length // 4)
    if len(beats) < count:
        raise ValueError(f"{len(beats)} beats for {length} samples")
    beats = np.array(beats[:count], dtype=np.int64)
    if np.any((beats < 0) | (beats > 0xFFFF)):
        raise ValueError("beat outside 16 bits")

    nibbles = ((beats[:, None] >> (4 * np.arange(4))) & 0xF).reshape(-1)
    real = 2 * (nibbles >> 2) - 3
    imag = 2 * (nibbles & 3) - 3
    input_power = int(np.sum(real[:length] ** 2 + imag[:length] ** 2))

    # samples of beats that never came are 0 in the last word
    words = []
    for w in range(-(-len(nibbles) // 16)):
        word = 0
        for j, nibble in enumerate(nibbles[16 * w:16 * w + 16]):
            word |= int(nibble) << (4 * j)
        words.append(word)
    return Snapshot(length, words, real, imag, input_power)


def pack_beats(real, imag):
    codes = ((np.asarray(real) + 3) // 2 << 2) | ((np.asarray(imag) + 3) // 2)
    padded = np.zeros(-(-len(codes) // 4) * 4, dtype=np.int64)
    padded[:len(codes)] = codes
    return [int(v) for v in np.sum(padded.reshape(-1, 4) << (4 * np.arange(4)), axis=1)]


# wipe-off

def carrier_phase(sample, frequency):
    return ((np.asarray(sample, dtype=np.int64) * frequency) & WORD_MASK) >> 28


def wipeoff(real, imag, first_sample, frequency):
    phase = carrier_phase(np.arange(first_sample, first_sample + len(real)), frequency)
    cos = CARRIER_COS[phase]
    sin = CARRIER_SIN[phase]
    return real * cos + imag * sin, imag * cos - real * sin


# replica

def code_nibbles(code_words):
    words = np.array([int(w) for w in code_words[:CODE_WORDS]], dtype=np.uint64)
    shifts = (4 * np.arange(16)).astype(np.uint64)
    nibbles = (words[:, None] >> shifts) & np.uint64(0xF)
    return nibbles.reshape(-1).astype(np.int64)


@dataclasses.dataclass
class CodeState:
    chip: np.ndarray
    fraction: np.ndarray
    wrapped: np.ndarray
    subperiod: np.ndarray


def code_state(start_chip, start_fraction, rate, first, count):
    sample = np.arange(first, first + count, dtype=np.int64)
    position = (start_chip << 32) + start_fraction + sample * rate
    whole = position >> 32
    period = whole // CHIPS
    chip = whole - period * CHIPS
    fraction = position & WORD_MASK
    subperiod = (4 * (chip & 1) + ((12 * fraction) >> 32)) % 8
    return CodeState(chip, fraction, period >= 1, subperiod)


def replica_phase(nibbles, start_chip, start_fraction, rate, signs, first, count):
    state = code_state(start_chip, start_fraction, rate, first, count)
    sign = np.where(state.wrapped, signs >> 4, signs) & 0xF
    chips = nibbles[state.chip] ^ sign
    return ALTBOC_PHASE[chips * 8 + state.subperiod]


def replica(config, nibbles, first, count):
    phase = replica_phase(
        nibbles,
        config.code_start_chip,
        config.code_start_fraction,
        config.code_rate,
        config.code_signs,
        first,
        count,
    )
    return REPLICA_COS[phase], REPLICA_SIN[phase]


# transform

@dataclasses.dataclass
class Trace:
    peaks: dict = dataclasses.field(default_factory=dict)
    clipped: dict = dataclasses.field(default_factory=dict)
    accumulator_clipped: int = 0
    inverse_input_clipped: int = 0

    def stage(self, unit, stage, values):
        peaks = self.peaks.setdefault(unit, [0] * STAGES)
        clipped = self.clipped.setdefault(unit, [0] * STAGES)
        limit = 1 << (POINT_BITS - 1)
        for v in values:
            peaks[stage] = max(peaks[stage], int(np.max(np.abs(v))))
            clipped[stage] += int(np.count_nonzero((v >= limit) | (v < -limit)))

    def status(self):
        bits = 0
        if self.accumulator_clipped:
            bits |= ACC_SATURATED
        if self.inverse_input_clipped or sum(self.clipped.get("inverse", ())):
            bits |= INVERSE_CLIPPED
        return bits


def butterfly_stage(real, imag, stage, scale, trace=None, unit=None):
    upper, lower, twiddle = STAGE_PAIRS[stage]
    w_real = TWIDDLE_REAL[twiddle]
    w_imag = TWIDDLE_IMAG[twiddle]

    sum_real = real[upper] + real[lower]
    sum_imag = imag[upper] + imag[lower]
    diff_real = real[upper] - real[lower]
    diff_imag = imag[upper] - imag[lower]

    upper_real = rne(sum_real, scale)
    upper_imag = rne(sum_imag, scale)
    lower_real = rne(diff_real * w_real - diff_imag * w_imag, TWIDDLE_BITS + scale)
    lower_imag = rne(diff_real * w_imag + diff_imag * w_real, TWIDDLE_BITS + scale)
    if trace is not None:
        trace.stage(unit, stage, (upper_real, upper_imag, lower_real, lower_imag))

    real = real.copy()
    imag = imag.copy()
    real[upper] = sat(upper_real, POINT_BITS)
    imag[upper] = sat(upper_imag, POINT_BITS)
    real[lower] = sat(lower_real, POINT_BITS)
    imag[lower] = sat(lower_imag, POINT_BITS)
    return real, imag


def transform(real, imag, inverse, trace=None, unit=None):
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    for stage, scale in enumerate(scale_bits(inverse)):
        real, imag = butterfly_stage(real, imag, stage, scale, trace, unit)
    return real, imag


# product and accumulator

def product(x, d, accumulator, first, trace=None):
    x_real, x_imag = x
    d_real, d_imag = d
    p_real = rne(x_real * d_real + x_imag * d_imag, PRODUCT_SHIFT)
    p_imag = rne(x_imag * d_real - x_real * d_imag, PRODUCT_SHIFT)
    if first:
        sum_real, sum_imag = p_real, p_imag
    else:
        sum_real = accumulator[0] + p_real
        sum_imag = accumulator[1] + p_imag
    if trace is not None:
        limit = 1 << (ACC_BITS - 1)
        for v in (sum_real, sum_imag):
            trace.accumulator_clipped += int(np.count_nonzero((v >= limit) | (v < -limit)))
    return sat(sum_real, ACC_BITS), sat(sum_imag, ACC_BITS)


def inverse_input(accumulator, shift, trace=None):
    scaled_real = rne(accumulator[0], shift)
    scaled_imag = rne(-accumulator[1], shift)
    if trace is not None:
        limit = 1 << (POINT_BITS - 1)
        for v in (scaled_real, scaled_imag):
            trace.inverse_input_clipped += int(np.count_nonzero((v >= limit) | (v < -limit)))
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    real[BITREV] = sat(scaled_real, POINT_BITS)
    imag[BITREV] = sat(scaled_imag, POINT_BITS)
    return real, imag


# lag search

@dataclasses.dataclass
class PassResult:
    frequency: int
    top_lag: int
    top_power: int
    second_lag: int
    second_power: int
    total_power: int
    detect: bool
    input_power: int

    def words(self):
        lag = self.top_lag | (self.second_lag << 16) | (int(self.detect) << 31)
        return [lag, self.top_power, self.second_power, self.total_power]

    def statistic(self):
        if self.input_power == 0:
            return float("inf")
        return self.top_power * (1 << DETECT_SHIFT) / self.input_power


def lag_powers(real, imag):
    y_real = real[BITREV[:LAGS]]
    y_imag = imag[BITREV[:LAGS]]
    return y_real * y_real + y_imag * y_imag


def lag_search(real, imag, frequency, threshold, input_power):
    power = lag_powers(real, imag)
    top_lag = int(np.argmax(power))
    total = min(int(np.sum(power)), TOTAL_LIMIT)
    far = np.abs(np.arange(LAGS) - top_lag) > SECOND_LAG_DISTANCE
    second_lag = int(np.argmax(np.where(far, power, -1)))
    top_power = int(power[top_lag])
    detect = (top_power << DETECT_SHIFT) >= threshold * input_power
    return PassResult(
        frequency,
        top_lag,
        top_power,
        second_lag,
        int(power[second_lag]),
        total,
        detect,
        input_power,
    )


# memory window words

def point_words(real, imag):
    return [(int(i) & 0xFFF) | ((int(q) & 0xFFF) << 12) for i, q in zip(real, imag)]


def accumulator_words(real, imag):
    return [(int(i) & 0xFFFFFF) | ((int(q) & 0xFFFFFF) << 24) for i, q in zip(real, imag)]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack_points(words):
    real = np.array([signed(w, 12) for w in words], dtype=np.int64)
    imag = np.array([signed(w >> 12, 12) for w in words], dtype=np.int64)
    return real, imag


def unpack_accumulator(words):
    real = np.array([signed(w, 24) for w in words], dtype=np.int64)
    imag = np.array([signed(w >> 24, 24) for w in words], dtype=np.int64)
    return real, imag


# run

@dataclasses.dataclass
class RunResult:
    config: Config
    snapshot: Snapshot
    passes: list
    best_pass: int
    accumulator: tuple
    unit0: tuple
    unit1: tuple
    status: int

    def registers(self):
        words = []
        for p in range(MAX_PASSES):
            words += self.passes[p].words() if p < len(self.passes) else [0, 0, 0, 0]
        words += [self.snapshot.length, self.snapshot.input_power, len(self.passes), self.best_pass]
        return words

    def accumulator_words(self):
        return accumulator_words(*self.accumulator)

    def unit0_words(self):
        return point_words(*self.unit0)

    def unit1_words(self):
        return point_words(*self.unit1)


def segment_inputs(config, snapshot, replica_real, replica_imag, frequency, segment):
    first = HALF * segment
    x = wipeoff(
        snapshot.real[first:first + POINTS],
        snapshot.imag[first:first + POINTS],
        first,
        frequency,
    )
    d_real = np.zeros(POINTS, dtype=np.int64)
    d_imag = np.zeros(POINTS, dtype=np.int64)
    d_real[:HALF] = replica_real[first:first + HALF]
    d_imag[:HALF] = replica_imag[first:first + HALF]
    return x, (d_real, d_imag)


def best_pass(passes):
    best = 0
    for p, result in enumerate(passes):
        if result.top_power > passes[best].top_power:
            best = p
    return best


def run(config, beats, code_words, trace=None):
    trace = Trace() if trace is None else trace
    snapshot = capture(beats, config.capture_length)
    check_start(config, snapshot.length, code_words)
    nibbles = code_nibbles(code_words)
    replica_real, replica_imag = replica(config, nibbles, 0, HALF * config.segments)

    passes = []
    for p in range(config.passes):
        frequency = config.frequency(p)
        accumulator = None
        for k in range(config.segments):
            x, d = segment_inputs(config, snapshot, replica_real, replica_imag, frequency, k)
            x = transform(*x, inverse=False, trace=trace, unit="unit0")
            d = transform(*d, inverse=False, trace=trace, unit="unit1")
            accumulator = product(x, d, accumulator, k == 0, trace)
        y = transform(*inverse_input(accumulator, config.acc_shift, trace), inverse=True, trace=trace, unit="inverse")
        passes.append(lag_search(*y, frequency, config.threshold, snapshot.input_power))

    return RunResult(config, snapshot, passes, best_pass(passes), accumulator, y, d, trace.status())


# floating-point check path

def float_transform(values):
    # exact twiddles and no scaling, output in bit-reversed order
    values = np.array(values, dtype=np.complex128)
    twiddle = np.exp(-2j * np.pi * np.arange(HALF) / POINTS)
    for stage in range(STAGES):
        upper, lower, index = STAGE_PAIRS[stage]
        a = values[upper].copy()
        b = values[lower].copy()
        values[upper] = a + b
        values[lower] = (a - b) * twiddle[index]
    return values


def float_correlation(config, beats, code_words):
    snapshot = capture(beats, config.capture_length)
    check_start(config, snapshot.length, code_words)
    nibbles = code_nibbles(code_words)
    replica_real, replica_imag = replica(config, nibbles, 0, HALF * config.segments)
    powers = []
    for p in range(config.passes):
        accumulator = np.zeros(POINTS, dtype=np.complex128)
        for k in range(config.segments):
            x, d = segment_inputs(config, snapshot, replica_real, replica_imag, config.frequency(p), k)
            spectrum = np.fft.fft(x[0] + 1j * x[1])
            replica_spectrum = np.fft.fft(d[0] + 1j * d[1])
            accumulator += spectrum * np.conj(replica_spectrum)
        correlation = np.fft.ifft(accumulator)[:LAGS]
        powers.append(np.abs(correlation) ** 2)
    return powers
