import math

from .cascade import COEF_BITS, COEF_ONE, LANES, SELECTS, TAPS, center, check_taps
from .frames import SAMPLES


def hilbert(m):
    """Ideal Hilbert transformer, response -j sign(w)."""
    return 2.0 / (math.pi * m) if m % 2 else 0.0


def sinc(x):
    return 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)


def delayed_hilbert(x):
    """Hilbert transformer of a delayed impulse, at x = m - delay."""
    return 0.0 if x == 0 else (1.0 - math.cos(math.pi * x)) / (math.pi * x)


def hann(m, half):
    """Window at offset m from tap H; it falls to zero one tap beyond the widest reach."""
    return math.cos(math.pi * m / (2 * (half + 1))) ** 2


def group_sets(skew, spacing, taps=TAPS, window=hann):
    """Float sets of a two-channel group: (reference outputs, other outputs), in tap order.

    `skew` is the other channel's sampling time less the reference channel's,
    in full-rate intervals, and `spacing` is the group's sample spacing d.
    """
    half = center(taps)
    delay = skew / spacing
    gain = math.tan(math.pi * delay / 2)
    reference, other = [], []
    for j in range(taps):
        m = half - j
        own = (1.0 if m == 0 else 0.0) + gain * hilbert(m)
        shifted = sinc(m - delay) - gain * delayed_hilbert(m - delay)
        weight = window(m, half)
        if m % 2 == 0:
            reference.append(own * weight)
            other.append(shifted * weight)
        else:
            reference.append(shifted * weight)
            other.append(own * weight)
    return reference, other


def float_sets(skews, taps=TAPS, window=hann):
    """Float sets[lane][select] that correct channel skews (in full-rate intervals).

    Channel n samples x[8f + n] at time (8f + n + skews[n]) T. The output is
    aligned to channel 0.
    """
    if len(skews) != SAMPLES:
        raise ValueError(f"need {SAMPLES} channel skews")
    sets = [[None] * SELECTS for _ in range(LANES)]

    # stage 1: channel k against k + 4
    for lane in range(LANES):
        pair = group_sets(skews[lane + LANES] - skews[lane], 4, taps, window)
        sets[lane][0], sets[lane][1] = pair

    # stage 2: lane p against p + 2, lanes carrying the timing of channel k
    for parity in range(2):
        reference, other = group_sets(skews[parity + 2] - skews[parity], 2, taps, window)
        sets[parity][2] = reference
        sets[parity + 2][2] = other

    # stage 3: even positions against odd
    reference, other = group_sets(skews[1] - skews[0], 1, taps, window)
    for lane in range(LANES):
        sets[lane][3] = reference if lane % 2 == 0 else other
    return sets


def quantize(values):
    """Q2.10, rounded to nearest and clipped to 12 bits."""
    low = -(1 << (COEF_BITS - 1))
    high = (1 << (COEF_BITS - 1)) - 1
    return [max(low, min(high, math.floor(value * COEF_ONE + 0.5))) for value in values]


def coefficient_sets(skews, taps=TAPS, window=hann, gain=1.0):
    """Q2.10 sets[lane][select] that correct channel skews, every tap scaled by `gain`."""
    check_taps(taps)
    return [
        [quantize([gain * value for value in values]) for values in lane]
        for lane in float_sets(skews, taps, window)
    ]
