import math

import numpy


def sfdr(sequence, tone_bins):
    """Largest tone over the largest other bin, in dB; the DC bin is left out."""
    power = numpy.abs(numpy.fft.rfft(numpy.asarray(sequence, dtype=float))) ** 2
    carrier = max(power[b] for b in tone_bins)
    spurs = power.copy()
    spurs[0] = 0.0
    spurs[list(tone_bins)] = 0.0
    return 10 * math.log10(carrier / spurs.max())
