import math

from .cascade import SPACING, center, set_for
from .frames import SAMPLE_MAX, SAMPLE_MIN, SAMPLES, deinterleave


def sample_tones(skews, tones, frames, peak):
    """Frames of a sum of tones sampled with channel skews and quantized to 12 bits.

    Each tone is (cycles over the record, amplitude, phase). Whole cycles keep
    the record periodic, so it can be looped. The largest sample is scaled to
    `peak` before rounding.
    """
    length = SAMPLES * frames
    values = []
    for index in range(length):
        time = index + skews[index % SAMPLES]
        values.append(sum(
            amplitude * math.cos(2 * math.pi * cycles * time / length + phase)
            for cycles, amplitude, phase in tones
        ))
    scale = peak / max(abs(value) for value in values)
    samples = [max(SAMPLE_MIN, min(SAMPLE_MAX, math.floor(value * scale + 0.5))) for value in values]
    return deinterleave(samples)


def float_cascade(sequence, sets, taps):
    """The three stages in floating point with any number of taps, circular."""
    half = center(taps)
    length = len(sequence)
    for stage in (1, 2, 3):
        spacing = SPACING[stage]
        output = []
        for index in range(length):
            coefficients = set_for(sets, stage, index % SAMPLES)
            output.append(sum(
                value * sequence[(index + (j - half) * spacing) % length]
                for j, value in enumerate(coefficients)
            ))
        sequence = output
    return sequence

