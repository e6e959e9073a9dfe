import dataclasses
import math

import numpy as np

import tamegan_model as model

SAMPLE_RATE = 62e6
CHIP_RATE = 10.23e6
NOMINAL_RATE = round(CHIP_RATE / SAMPLE_RATE * 2**32)
QUANTIZER_THRESHOLD = 1.0


def frequency_word(hertz):
    return round(hertz / SAMPLE_RATE * 2**32) & model.WORD_MASK


def synthetic_codes(seed):
    # random chips, never a published code
    generator = np.random.default_rng(seed)
    nibbles = generator.integers(0, 16, size=16 * model.CODE_WORDS, dtype=np.int64)
    nibbles[model.CHIPS:] = 0
    words = []
    for w in range(model.CODE_WORDS):
        word = 0
        for j in range(16):
            word |= int(nibbles[16 * w + j]) << (4 * j)
        words.append(word)
    return words


@dataclasses.dataclass
class Signal:
    delay: int = 137
    frequency: int = 0
    amplitude: float = 0.4
    carrier_phase: float = 0.3
    start_chip: int = 1000
    start_fraction: int = 0
    code_rate: int = NOMINAL_RATE
    signs: int = 0


def quantize(values):
    codes = np.where(values < 0, np.where(values < -QUANTIZER_THRESHOLD, 0, 1), np.where(values < QUANTIZER_THRESHOLD, 2, 3))
    return 2 * codes - 3


def received(length, codes, signal=None, noise=1.0, seed=0):
    generator = np.random.default_rng(seed)
    value = noise * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    if signal is not None and signal.amplitude:
        phase = model.replica_phase(
            model.code_nibbles(codes),
            signal.start_chip,
            signal.start_fraction,
            signal.code_rate,
            signal.signs,
            -signal.delay,
            length,
        )
        n = np.arange(length)
        carrier = 2 * math.pi * ((n * signal.frequency) % 2**32) / 2**32 + signal.carrier_phase
        value = value + signal.amplitude * np.exp(1j * (math.pi / 4 * phase + carrier))
    return quantize(value.real), quantize(value.imag)


def beats(length, codes, signal=None, noise=1.0, seed=0):
    real, imag = received(4 * -(-length // 4), codes, signal, noise, seed)
    return model.pack_beats(real, imag)
