import cmath
import dataclasses
import fractions
import math
import pathlib
import re

import numpy as np
import pytest

import make_cases
import signals
import tables
import tamegan_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
ALTBOC_RTL = REPOSITORY / "rtl" / "acq_altboc.sv"
TWIDDLE_RTL = REPOSITORY / "rtl" / "acq_twiddle.sv"


def case_items(path, index_width, target, value_width):
    relative = path.relative_to(REPOSITORY) if path.is_relative_to(REPOSITORY) else path
    if not path.is_file():
        pytest.fail(f"{relative} is missing, so its hand-written table cannot be checked")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    blocks = re.findall(r"\bcase\s*\([^)]*\)(.*?)\bendcase\b", text, flags=re.S)
    assert len(blocks) == 1, f"{relative}: {len(blocks)} case statements, one expected"

    item = re.compile(
        rf"^\s*(\d+)\s*'\s*d\s*(\d+)\s*:\s*{target}\s*=\s*(\d+)\s*'\s*d\s*(\d+)\s*;\s*$"
    )
    items = {}
    problems = []
    for line in blocks[0].splitlines():
        if not line.strip() or re.match(r"^\s*default\s*:", line):
            continue
        match = item.match(line)
        if not match:
            problems.append(f"item not understood: {line.strip()}")
            continue
        width, index, width_value, value = (int(g) for g in match.groups())
        if width != index_width or width_value != value_width:
            problems.append(f"item {line.strip()} has widths {width} and {width_value}")
        elif index in items:
            problems.append(f"item {index} repeated")
        else:
            items[index] = value
    assert not problems, f"{relative}: " + "; ".join(problems)
    return items


# constant tables

def test_altboc_definition_gives_unit_phasors():
    for chips in range(16):
        for subperiod in range(8):
            value = tables.altboc_sample(chips, subperiod)
            assert abs(abs(value) - 1) < 1e-12
            steps = cmath.phase(value) / (math.pi / 4)
            assert abs(steps - round(steps)) < 1e-12
            k = round(steps) % 8
            assert model.ALTBOC_PHASE[chips * 8 + subperiod] == k


def test_altboc_table_in_rtl_matches_definition():
    items = case_items(ALTBOC_RTL, 7, "phase", 3)
    expected = dict(enumerate(tables.altboc_phases()))
    assert sorted(items) == list(range(128)), f"items present: {sorted(items)}"
    wrong = [f"7'd{i}: {items[i]}, definition {expected[i]}" for i in range(128) if items[i] != expected[i]]
    assert not wrong, "; ".join(wrong)


def test_twiddle_table_in_rtl_matches_definition():
    items = case_items(TWIDDLE_RTL, 9, "magnitude", 11)
    expected = {n: round(1024 * math.cos(2 * math.pi * n / 1024)) for n in range(257)}
    assert sorted(items) == list(range(257)), f"items present: {sorted(items)}"
    wrong = [f"9'd{n}: {items[n]}, expected {expected[n]}" for n in range(257) if items[n] != expected[n]]
    assert not wrong, "; ".join(wrong)


def test_case_item_parser(tmp_path):
    pasted = tmp_path / "pasted.sv"
    body = "\n".join("      " + line for line in tables.altboc_items())
    pasted.write_text(f"always_comb begin\n  case (index)\n{body}\n      default: phase = 3'd0;\n  endcase\nend\n")
    assert case_items(pasted, 7, "phase", 3) == dict(enumerate(tables.altboc_phases()))

    bad = tmp_path / "bad.sv"
    bad.write_text("case (index)\n  7'd0: phase = 3'd1;\n  7'h1: phase = 3'd2;\nendcase\n")
    with pytest.raises(AssertionError, match="not understood"):
        case_items(bad, 7, "phase", 3)


def test_twiddles_follow_from_the_quarter_table():
    quarter = tables.twiddle_quarter()
    for t in range(512):
        if t <= 256:
            real, imag = quarter[t], -quarter[256 - t]
        else:
            real, imag = -quarter[512 - t], -quarter[t - 256]
        assert (model.TWIDDLE_REAL[t], model.TWIDDLE_IMAG[t]) == (real, imag)
    assert max(quarter) == 1024 and min(quarter) == 0


def test_carrier_and_replica_tables():
    assert tables.CARRIER_COS == (8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7)
    assert tables.CARRIER_SIN == (0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3)
    for k in range(8):
        assert tables.REPLICA_COS[k] == round(7 * math.cos(k * math.pi / 4))
        assert tables.REPLICA_SIN[k] == round(7 * math.sin(k * math.pi / 4))

    levels = np.array([-3, -1, 1, 3])
    real, imag = (a.reshape(-1) for a in np.meshgrid(levels, levels))
    largest = 0
    for u in range(16):
        frequency = u << 28
        out_real, out_imag = model.wipeoff(real, imag, 1, frequency)
        largest = max(largest, np.abs(out_real).max(), np.abs(out_imag).max())
    assert largest == 36


# rounding and saturation

RNE_CASES = [
    (5, 1, 2), (7, 1, 4), (3, 1, 2), (1, 1, 0), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
    (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
    (11, 2, 3), (-9, 2, -2), (-11, 2, -3), (9, 2, 2),
    (1536, 10, 2), (2560, 10, 2), (-1536, 10, -2), (-2560, 10, -2), (3072, 11, 2), (1024, 11, 0),
    (123, 0, 123), (-123, 0, -123),
]


@pytest.mark.parametrize("value, bits, expected", RNE_CASES)
def test_rne_hand_values(value, bits, expected):
    assert model.rne(value, bits) == expected
    assert model.rne(np.array([value], dtype=np.int64), bits)[0] == expected


def test_rne_against_exact_fractions():
    values = np.arange(-300, 301, dtype=np.int64)
    for bits in range(0, 6):
        vectorized = model.rne(values, bits)
        for v, r in zip(values, vectorized):
            expected = round(fractions.Fraction(int(v), 1 << bits))
            assert model.rne(int(v), bits) == expected == r


SAT_CASES = [
    (2047, 12, 2047), (2048, 12, 2047), (5000, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048),
    (-5000, 12, -2048), (0, 12, 0), ((1 << 23) - 1, 24, (1 << 23) - 1), (1 << 23, 24, (1 << 23) - 1),
    (-(1 << 23), 24, -(1 << 23)), (-(1 << 23) - 1, 24, -(1 << 23)),
]


@pytest.mark.parametrize("value, width, expected", SAT_CASES)
def test_sat_hand_values(value, width, expected):
    assert model.sat(value, width) == expected
    assert model.sat(np.array([value], dtype=np.int64), width)[0] == expected


def single_butterfly(stage, upper, upper_value, lower_value, inverse):
    real = np.zeros(model.POINTS, dtype=np.int64)
    imag = np.zeros(model.POINTS, dtype=np.int64)
    lower = upper + (model.HALF >> stage)
    real[upper], imag[upper] = upper_value
    real[lower], imag[lower] = lower_value
    scale = model.scale_bits(inverse)[stage]
    real, imag = model.butterfly_stage(real, imag, stage, scale)
    return (real[upper], imag[upper]), (real[lower], imag[lower])


def test_butterfly_hand_values():
    # stage 0, point 128 pairs with 640 at W(128) = (724, -724)
    assert single_butterfly(0, 128, (2047, 2047), (-2048, -2048), True) == ((0, 0), (2047, 0))
    assert single_butterfly(0, 128, (2047, 2047), (-2048, -2048), False) == ((-1, -1), (2047, 0))
    assert single_butterfly(0, 128, (-2048, -2048), (2047, 2047), True) == ((0, 0), (-2048, 0))

    # W(0) = (1024, 0): d / 2 at a halving stage, d at the others
    assert single_butterfly(0, 0, (1, 0), (0, 0), True) == ((0, 0), (0, 0))
    assert single_butterfly(0, 0, (3, -3), (0, 0), True) == ((2, -2), (2, -2))
    assert single_butterfly(0, 0, (5, -1), (0, 0), True) == ((2, 0), (2, 0))
    assert single_butterfly(2, 0, (7, 9), (-2, 0), False) == ((2, 4), (4, 4))
    assert single_butterfly(1, 0, (7, 9), (-2, 0), False) == ((5, 9), (9, 9))


def scalar_transform(points, halving):
    points = list(points)
    for s in range(10):
        h = 512 >> s
        g = 1 if s in halving else 0
        for a in range(1024):
            if a & h:
                continue
            b = a + h
            t = (a % h) << s
            w = (round(1024 * math.cos(2 * math.pi * t / 1024)), -round(1024 * math.sin(2 * math.pi * t / 1024)))
            (a_i, a_q), (b_i, b_q) = points[a], points[b]
            d_i, d_q = a_i - b_i, a_q - b_q
            e_i, e_q = d_i * w[0] - d_q * w[1], d_i * w[1] + d_q * w[0]
            points[a] = (model.sat(model.rne(a_i + b_i, g), 12), model.sat(model.rne(a_q + b_q, g), 12))
            points[b] = (model.sat(model.rne(e_i, 10 + g), 12), model.sat(model.rne(e_q, 10 + g), 12))
    return points


def test_transform_against_the_butterfly_definition():
    generator = np.random.default_rng(71)
    for inverse, halving in ((False, (2, 5, 8)), (True, tuple(range(10)))):
        real = generator.integers(-2048, 2048, 1024)
        imag = generator.integers(-2048, 2048, 1024)
        expected = scalar_transform(zip(real.tolist(), imag.tolist()), halving)
        out_real, out_imag = model.transform(real, imag, inverse)
        assert list(zip(out_real.tolist(), out_imag.tolist())) == expected


def test_product_and_accumulator_hand_values():
    def one(x, d, accumulator, first):
        result = model.product(
            (np.array([x[0]]), np.array([x[1]])),
            (np.array([d[0]]), np.array([d[1]])),
            (np.array([accumulator[0]]), np.array([accumulator[1]])),
            first,
        )
        return int(result[0][0]), int(result[1][0])

    # x times the conjugate of d, then rne by 2: 10 / 4 = 2.5 and -6 / 4 = -1.5
    assert one((5, 0), (2, 0), (100, -100), False) == (102, -100)
    assert one((-3, 0), (2, 0), (100, -100), False) == (98, -100)
    assert one((-3, 0), (2, 0), (100, -100), True) == (-2, 0)
    assert one((0, 5), (2, 0), (0, 0), False) == (0, 2)
    assert one((3, 0), (0, 2), (0, 0), False) == (0, -2)
    assert one((3, 1), (1, 1), (0, 0), False) == (1, 0)
    top = (1 << 23) - 1
    assert one((-2048, -2048), (-2048, -2048), (top, -top - 1), False) == (top, -top - 1)
    assert one((2047, -2048), (-2048, 2047), (-top - 1, top), False) == (-top - 1, top)


def test_inverse_input_hand_values():
    real = np.zeros(model.POINTS, dtype=np.int64)
    imag = np.zeros(model.POINTS, dtype=np.int64)
    real[1], imag[1] = 10, 6
    real[2], imag[2] = -10, -6
    real[3], imag[3] = 1 << 20, -(1 << 20)
    real[4], imag[4] = 8192, -8192
    out_real, out_imag = model.inverse_input((real, imag), 2)
    assert (out_real[512], out_imag[512]) == (2, -2)
    assert (out_real[256], out_imag[256]) == (-2, 2)
    assert (out_real[768], out_imag[768]) == (2047, 2047)
    assert (out_real[128], out_imag[128]) == (2047, 2047)

    real[5], imag[5] = -8196, 8196
    out_real, out_imag = model.inverse_input((real, imag), 2)
    assert (out_real[640], out_imag[640]) == (-2048, -2048)


# clipping bits of STATUS

def test_status_bits_follow_the_counted_clipping():
    assert model.Trace().status() == 0

    trace = model.Trace()
    top = (1 << 23) - 1
    one = (np.array([1]), np.array([0]))
    model.product((np.array([2047]), np.array([0])), one, (np.array([top]), np.array([0])), False, trace)
    assert trace.accumulator_clipped == 1
    assert trace.status() == model.ACC_SATURATED
    model.product((np.array([2047]), np.array([0])), one, (np.array([top]), np.array([0])), True, trace)
    assert trace.accumulator_clipped == 1

    trace = model.Trace()
    accumulator = (np.zeros(model.POINTS, dtype=np.int64), np.zeros(model.POINTS, dtype=np.int64))
    # Q is negated on its way in, so -2048 x 4 clips and +2048 x 4 fits
    accumulator[1][7] = -4 * 2048
    model.inverse_input(accumulator, 2, trace)
    assert trace.status() == model.INVERSE_CLIPPED
    accumulator[1][7] = 4 * 2048
    trace = model.Trace()
    model.inverse_input(accumulator, 2, trace)
    assert trace.inverse_input_clipped == 0 and trace.status() == 0

    # a forward transform may clip without setting a bit
    real = np.zeros(model.POINTS, dtype=np.int64)
    imag = np.zeros(model.POINTS, dtype=np.int64)
    real[128], imag[128] = 2047, 2047
    real[640], imag[640] = -2048, -2048
    trace = model.Trace()
    model.transform(real, imag, inverse=False, trace=trace, unit="unit0")
    assert sum(trace.clipped["unit0"]) > 0 and trace.status() == 0


def test_inverse_stage_clip_with_an_input_that_fits():
    # the stage 0 pair of point 128 is turned by -45 degrees, and a halving a' never clips
    real = np.zeros(model.POINTS, dtype=np.int64)
    imag = np.zeros(model.POINTS, dtype=np.int64)
    real[128], imag[128] = 2047, 2047
    real[640], imag[640] = -2048, -2048
    trace = model.Trace()
    model.transform(real, imag, inverse=True, trace=trace, unit="inverse")
    assert trace.clipped["inverse"][0] == 1
    assert trace.inverse_input_clipped == 0
    assert trace.status() == model.INVERSE_CLIPPED

    # every sum of two 12-bit values halves into 12 bits
    halves = model.rne(np.arange(-4096, 4095, dtype=np.int64), 1)
    assert halves.min() == -2048 and halves.max() == 2047


# capture, carrier and code NCO

def test_capture_packing_and_input_power():
    beats = [0x1B4E, 0xFFFF, 0x0000]
    snapshot = model.capture(beats, 9)
    assert list(snapshot.real[:4]) == [3, -1, 1, -3]
    assert list(snapshot.imag[:4]) == [1, -3, 3, -1]
    assert snapshot.words == [0x0000FFFF1B4E]
    assert snapshot.input_power == (9 + 1) + (1 + 9) + (1 + 9) + (9 + 1) + 4 * 18 + 18
    assert model.pack_beats(snapshot.real[:12], snapshot.imag[:12]) == beats

    words = model.capture([0x1234] * 8, 32).words
    assert words == [0x1234123412341234, 0x1234123412341234]


def test_carrier_phase_uses_the_absolute_sample():
    frequency = 0x9E37_79B9
    n = np.arange(2048)
    assert list(model.carrier_phase(n, frequency)) == [(int(i) * frequency % 2**32) >> 28 for i in n]
    real = np.resize(np.array([3, -1, 1, -3]), 2048)
    imag = np.resize(np.array([1, 3, -3, -1]), 2048)
    whole = model.wipeoff(real, imag, 0, frequency)
    part = model.wipeoff(real[512:1536], imag[512:1536], 512, frequency)
    assert np.array_equal(whole[0][512:1536], part[0]) and np.array_equal(whole[1][512:1536], part[1])


def test_code_nco_against_the_sample_by_sample_definition():
    codes = signals.synthetic_codes(5)
    nibbles = model.code_nibbles(codes)
    start_chip, start_fraction, rate, signs = 10200, 0xF000_0000, 0x2A3D_70A4, 0x9C
    count = 3000
    phases = model.replica_phase(nibbles, start_chip, start_fraction, rate, signs, 0, count)

    chip, fraction, wrapped = start_chip, start_fraction, False
    seen_wrap = None
    for r in range(count):
        sign = (signs >> 4 if wrapped else signs) & 0xF
        bits = ((codes[chip // 16] >> (4 * (chip % 16))) & 0xF) ^ sign
        subperiod = (4 * (chip % 2) + (12 * fraction >> 32)) % 8
        assert phases[r] == tables.altboc_phase(bits, subperiod), f"replica sample {r}"
        fraction += rate
        if fraction >> 32:
            fraction -= 1 << 32
            chip += 1
            if chip == model.CHIPS:
                chip = 0
                wrapped = True
                seen_wrap = r + 1
    assert seen_wrap is not None and 0 < seen_wrap < count


# transforms against numpy

def test_conjugate_forward_transform_is_the_inverse():
    generator = np.random.default_rng(21)
    spectrum = generator.standard_normal(1024) + 1j * generator.standard_normal(1024)
    forward = model.float_transform(np.conj(spectrum))
    expected = np.conj(np.fft.ifft(spectrum)) * 1024
    assert np.allclose(forward[model.BITREV], expected, atol=1e-9)

    real = np.round(spectrum.real * 400).astype(np.int64)
    imag = np.round(spectrum.imag * 400).astype(np.int64)
    assert max(np.abs(real).max(), np.abs(imag).max()) < 2048
    out_real, out_imag = model.transform(real, -imag, inverse=True)
    reference = np.fft.ifft(real + 1j * imag)
    error = out_real[model.BITREV] + 1j * out_imag[model.BITREV] - np.conj(reference)
    assert np.abs(error).max() < 2.0

    out_real, out_imag = model.transform(real // 8, imag // 8, inverse=False)
    reference = np.fft.fft(real // 8 + 1j * (imag // 8)) / 8
    error = out_real[model.BITREV] + 1j * out_imag[model.BITREV] - reference
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 3.0 and np.abs(error).max() < 10.0


WORKLOAD_DOPPLER = signals.frequency_word(-12e3)


def nominal_config(**changes):
    config = model.Config(2048, 3, 1, WORKLOAD_DOPPLER, signals.frequency_word(40e3), signals.NOMINAL_RATE,
                          1000, 0x1234_5678, 0, 2, 90)
    for name, value in changes.items():
        setattr(config, name, value)
    return config


def nominal_signal(**changes):
    signal = signals.Signal(delay=137, frequency=WORKLOAD_DOPPLER, amplitude=0.4, start_chip=1000,
                            start_fraction=0x1234_5678)
    for name, value in changes.items():
        setattr(signal, name, value)
    return signal


def test_fixed_pipeline_finds_the_planted_delay():
    codes = signals.synthetic_codes(1)
    for delay, seed in ((137, 31), (3, 32), (508, 33)):
        beats = signals.beats(2048, codes, nominal_signal(delay=delay), seed=seed)
        config = nominal_config()
        result = model.run(config, beats, codes)
        floating = model.float_correlation(config, beats, codes)[0]
        assert result.passes[0].top_lag == delay == int(np.argmax(floating))
        assert result.passes[0].detect
        assert result.status == 0


def test_strong_signal_saturates_inverse_input_and_keeps_the_lag():
    codes = signals.synthetic_codes(1)
    signal = nominal_signal(delay=259, frequency=signals.frequency_word(5e3), amplitude=2.0, start_fraction=0)
    config = nominal_config(carrier_start=signal.frequency, code_start_fraction=0, acc_shift=0)
    beats = signals.beats(2048, codes, signal, noise=0.0, seed=14)
    trace = model.Trace()
    result = model.run(config, beats, codes, trace)
    assert trace.inverse_input_clipped > 0
    assert sum(trace.clipped["inverse"]) > 0
    assert result.passes[0].top_lag == 259
    assert result.status == model.INVERSE_CLIPPED


def test_stage_clip_case_clips_only_inside_the_inverse():
    case = next(case for case in make_cases.cases() if case.name == "stage_clip")
    trace = model.Trace()
    result = model.run(case.config, case.beats, case.codes, trace)
    assert trace.accumulator_clipped == 0 and trace.inverse_input_clipped == 0
    assert sum(trace.clipped["inverse"]) > 0 and sum(trace.clipped["unit0"]) > 0
    assert result.status == model.INVERSE_CLIPPED


def test_saturated_accumulator_keeps_the_lag():
    # a spread code never fills the 24-bit accumulator, so a mostly constant code is used: it
    # puts the replica into the subcarrier lines, and about 100 segments then fill it
    generator = np.random.default_rng(3)
    nibbles = np.where(generator.random(10240) < 0.05, generator.integers(1, 16, 10240), 0)
    nibbles[model.CHIPS:] = 0
    codes = [sum(int(nibbles[16 * w + j]) << (4 * j) for j in range(16)) for w in range(model.CODE_WORDS)]
    signal = nominal_signal(frequency=0, amplitude=2.0, start_fraction=0)
    segments = 120
    length = model.HALF * (segments + 1)
    beats = signals.beats(length, codes, signal, noise=0.0, seed=7)
    config = nominal_config(capture_length=length, segments=segments, carrier_start=0, code_start_fraction=0,
                            acc_shift=9)
    trace = model.Trace()
    result = model.run(config, beats, codes, trace)
    assert trace.accumulator_clipped > 0
    assert trace.inverse_input_clipped > 0
    assert result.passes[0].top_lag == 137
    assert result.status == model.ACC_SATURATED | model.INVERSE_CLIPPED


def test_constant_pass_saturates_in_segment_26():
    # the short saturating pass of the bench: samples 3 + 3j against the replica held at chip 1000 of the
    # saturate codes (CODE_RATE 0), which adds 327,520 to bin 0 of I in every segment
    case = next(case for case in make_cases.cases() if case.name == "saturate")
    for segments, status in ((25, model.INVERSE_CLIPPED), (26, model.ACC_SATURATED | model.INVERSE_CLIPPED)):
        length = model.HALF * (segments + 1)
        config = dataclasses.replace(case.config, capture_length=length, segments=segments, code_rate=0)
        trace = model.Trace()
        result = model.run(config, [0xFFFF] * (length // 4), case.codes, trace)
        assert result.status == status
        assert result.accumulator[0][0] == min(segments * 327_520, (1 << 23) - 1)
        assert result.accumulator[1][0] == 0
    assert trace.accumulator_clipped == 1


def test_noise_uses_the_forward_range_without_clipping(capsys):
    codes = signals.synthetic_codes(1)
    beats = signals.beats(4096, codes, None, seed=41)
    config = nominal_config(capture_length=4096, segments=7, passes=2)
    trace = model.Trace()
    model.run(config, beats, codes, trace)
    lines = [f"{unit}: peak by stage {trace.peaks[unit]}, clipped {trace.clipped[unit]}"
             for unit in ("unit0", "unit1", "inverse")]
    with capsys.disabled():
        print("\nnoise alone, 7 segments, 2 passes\n" + "\n".join(lines))
    assert sum(trace.clipped["unit0"]) == 0 and sum(trace.clipped["unit1"]) == 0
    assert min(trace.peaks["unit0"]) > 0 and min(trace.peaks["unit1"]) > 0


# code signs

def test_six_sign_combinations_cancel_at_the_peak():
    samples = {(c, q): tables.altboc_sample(c, q) for c in range(16) for q in range(8)}

    def correlation(received, replica):
        return sum(samples[c ^ received, q] * samples[c ^ replica, q].conjugate() for c, q in samples) / 128

    cancelled = [s for s in range(16) if abs(correlation(s, 0)) < 1e-12]
    assert len(cancelled) == 6
    assert 0b1100 in cancelled


def sign_run(received_signs, code_signs, start_chip=1000, start_fraction=0x1234_5678, seed=51):
    codes = signals.synthetic_codes(3)
    signal = nominal_signal(signs=received_signs, start_chip=start_chip, start_fraction=start_fraction)
    beats = signals.beats(2048, codes, signal, seed=seed)
    config = nominal_config(code_signs=code_signs, code_start_chip=start_chip, code_start_fraction=start_fraction,
                            carrier_start=signal.frequency)
    result = model.run(config, beats, codes)
    return result.passes[0], model.lag_powers(*result.unit0)


def test_code_signs_recover_a_cancelled_peak():
    matched, matched_powers = sign_run(0b1100, 0b1100)
    assert matched.top_lag == 137 and matched.detect

    # E5b inverted: the peak lag itself cancels, and the peak moves by a quarter subcarrier period
    unsigned, unsigned_powers = sign_run(0b1100, 0)
    assert unsigned_powers[137] < matched_powers[137] / 10
    assert abs(unsigned.top_lag - 137) == 1

    # E5a-I and E5b-I inverted cancel at every lag
    lost, _ = sign_run(0b0101, 0)
    assert not lost.detect and lost.top_power < matched.top_power / 5
    found, _ = sign_run(0b0101, 0b0101)
    assert found.top_lag == 137 and found.detect


def test_code_signs_change_at_the_code_wrap():
    # the wrap falls on replica sample 768, the middle of the three segments
    start_chip, start_fraction = 10103, 0x4CCC_CCCD
    state = model.code_state(start_chip, start_fraction, signals.NOMINAL_RATE, 0, 1536)
    assert int(np.argmax(state.wrapped)) == 768

    matched, _ = sign_run(0xA5, 0xA5, start_chip, start_fraction)
    assert matched.top_lag == 137 and matched.detect
    for code_signs in (0x55, 0xAA, 0x00):
        wrong, _ = sign_run(0xA5, code_signs, start_chip, start_fraction)
        assert not wrong.detect and wrong.top_power < matched.top_power / 5, hex(code_signs)


# lag search and run results

def test_lag_search_rules():
    real = np.zeros(model.POINTS, dtype=np.int64)
    imag = np.zeros(model.POINTS, dtype=np.int64)
    for lag, value in ((20, 40), (10, 40), (16, 39), (17, 30), (3, 30), (400, 29)):
        real[model.BITREV[lag]] = value
    real[model.BITREV[600]] = 2000
    result = model.lag_search(real, imag, 0, 0, 0)
    assert (result.top_lag, result.top_power) == (10, 1600)
    assert (result.second_lag, result.second_power) == (20, 1600)

    real[model.BITREV[20]] = 0
    result = model.lag_search(real, imag, 0, 0, 0)
    assert (result.second_lag, result.second_power) == (3, 900)
    assert result.total_power == 1600 + 39**2 + 900 + 900 + 29**2

    full = np.full(model.POINTS, -2048, dtype=np.int64)
    assert model.lag_search(full, full, 0, 0, 0).total_power == 2**32 - 1

    real[:] = 0
    real[model.BITREV[5]] = 3
    assert model.lag_search(real, imag, 0, 2048, 9).detect
    assert not model.lag_search(real, imag, 0, 2048, 10).detect
    assert model.lag_search(real, imag, 0, 0xFFFF, 0).detect


def test_best_pass_and_register_words():
    passes = [model.PassResult(0, 5, power, 300, 7, 9, detect, 1) for power, detect in
              ((10, False), (30, True), (30, True), (20, False))]
    assert model.best_pass(passes) == 1
    assert passes[1].words() == [5 | (300 << 16) | (1 << 31), 30, 7, 9]


def test_run_window_contents():
    codes = signals.synthetic_codes(1)
    beats = signals.beats(2048, codes, nominal_signal(), seed=61)
    config = nominal_config(passes=2, segments=2)
    result = model.run(config, beats, codes)
    registers = result.registers()
    assert len(registers) == 36
    assert registers[8:32] == [0] * 24
    assert registers[32:] == [2048, result.snapshot.input_power, 2, result.best_pass]

    replica_real, replica_imag = model.replica(config, model.code_nibbles(codes), 0, 1024)
    d = model.segment_inputs(config, result.snapshot, replica_real, replica_imag, config.frequency(1), 1)[1]
    assert result.unit1_words() == model.point_words(*model.transform(*d, inverse=False))
    assert np.array_equal(model.unpack_accumulator(result.accumulator_words())[0], result.accumulator[0])
    assert np.array_equal(model.unpack_points(result.unit0_words())[1], result.unit0[1])


def test_illegal_starts_are_refused():
    codes = signals.synthetic_codes(1)
    beats = [0] * 512
    for changes in ({"segments": 0}, {"segments": 4}, {"passes": 0}, {"passes": 9}, {"code_start_chip": 10230}):
        with pytest.raises(ValueError):
            model.run(nominal_config(**changes), beats, codes)
    with pytest.raises(ValueError):
        model.run(nominal_config(capture_length=1535, segments=2), beats, codes)
    model.run(nominal_config(capture_length=1536, segments=2), beats, codes)
