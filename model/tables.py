import math
import sys

import numpy as np

POINTS = 1024
QUARTER = POINTS // 4


def round_exact(value):
    # half-up here, and a tie is refused, so no table depends on the rounding rule
    nearest = math.floor(value + 0.5)
    if abs(abs(value - math.floor(value)) - 0.5) < 1e-6:
        raise ValueError(f"table value {value} is a rounding tie")
    return int(nearest)


REPLICA_COS = (7, 5, 0, -5, -7, -5, 0, 5)
REPLICA_SIN = (0, 5, 7, 5, 0, -5, -7, -5)

SQRT2 = math.sqrt(2.0)
SUBCARRIER_SINGLE = tuple(
    v / 2 for v in (SQRT2 + 1, 1, -1, -SQRT2 - 1, -SQRT2 - 1, -1, 1, SQRT2 + 1)
)
SUBCARRIER_PRODUCT = tuple(
    v / 2 for v in (-SQRT2 + 1, 1, -1, SQRT2 - 1, SQRT2 - 1, -1, 1, -SQRT2 + 1)
)

CARRIER_COS = tuple(round_exact(8 * math.cos(2 * math.pi * u / 16)) for u in range(16))
CARRIER_SIN = tuple(round_exact(8 * math.sin(2 * math.pi * u / 16)) for u in range(16))


def twiddle_quarter():
    return tuple(round_exact(1024 * math.cos(2 * math.pi * n / POINTS)) for n in range(QUARTER + 1))


def twiddles():
    index = range(POINTS // 2)
    real = np.array([round_exact(1024 * math.cos(2 * math.pi * t / POINTS)) for t in index], dtype=np.int64)
    imag = np.array([-round_exact(1024 * math.sin(2 * math.pi * t / POINTS)) for t in index], dtype=np.int64)
    return real, imag


def code_values(chips):
    return tuple(1 - 2 * ((chips >> i) & 1) for i in range(4))


def altboc_sample(chips, subperiod):
    # constant-envelope signal of the interface control document, normalized to 1
    a_i, a_q, b_i, b_q = code_values(chips)
    bar_a_i = a_q * b_i * b_q
    bar_a_q = a_i * b_i * b_q
    bar_b_i = b_q * a_i * a_q
    bar_b_q = b_i * a_i * a_q

    single = SUBCARRIER_SINGLE[subperiod]
    single_late = SUBCARRIER_SINGLE[(subperiod - 2) % 8]
    product = SUBCARRIER_PRODUCT[subperiod]
    product_late = SUBCARRIER_PRODUCT[(subperiod - 2) % 8]

    value = (
        complex(a_i, a_q) * complex(single, -single_late)
        + complex(b_i, b_q) * complex(single, single_late)
        + complex(bar_a_i, bar_a_q) * complex(product, -product_late)
        + complex(bar_b_i, bar_b_q) * complex(product, product_late)
    )
    return value / (2 * SQRT2)


def altboc_phase(chips, subperiod):
    value = altboc_sample(chips, subperiod)
    if abs(abs(value) - 1.0) > 1e-9:
        raise ValueError(f"AltBOC value {value} for chips {chips} sub-period {subperiod} is not a unit phasor")
    angle = math.atan2(value.imag, value.real) / (math.pi / 4)
    phase = round(angle)
    if abs(angle - phase) > 1e-9:
        raise ValueError(f"AltBOC value {value} is not on the 8-phase circle")
    return phase % 8


def altboc_phases():
    return tuple(altboc_phase(index >> 3, index & 7) for index in range(128))


def altboc_items():
    return [f"7'd{index}: phase = 3'd{phase};" for index, phase in enumerate(altboc_phases())]


def twiddle_items():
    return [f"9'd{n}: magnitude = 11'd{value};" for n, value in enumerate(twiddle_quarter())]


def main(arguments):
    items = {"altboc": altboc_items, "twiddle": twiddle_items}
    if len(arguments) != 1 or arguments[0] not in items:
        print("usage: tables.py altboc|twiddle", file=sys.stderr)
        return 2
    for line in items[arguments[0]]():
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
