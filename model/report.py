import argparse
import random
import sys

from .cascade import cascade
from .coefficients import coefficient_sets, float_sets
from .frames import SAMPLES, interleave
from .signals import float_cascade, sample_tones
from .spectrum import sfdr
from .vectors import FRAMES, PEAK, WORKLOAD_SKEWS, WORKLOAD_TONES

SAMPLE_RATE = 8.0e9
MODEL_TAPS = (6, 8, 10)
LONG_TAPS = 64


def random_skews(seed, span):
    """Channel 0 at zero, the others uniform over +-span / 2 (full-rate intervals)."""
    rng = random.Random(seed)
    return (0.0,) + tuple(rng.uniform(-span / 2, span / 2) for _ in range(SAMPLES - 1))


SKEW_SETS = (
    ("workload", WORKLOAD_SKEWS),
    ("uniform, span 0.02 T", random_skews(21, 0.02)),
    ("uniform, span 0.1 T", random_skews(22, 0.1)),
    ("uniform, span 0.2 T", random_skews(23, 0.2)),
)

SIGNALS = (
    ("tone 228 MHz", ((233, 1.0, 0.4),)),
    ("tone 599 MHz", ((613, 1.0, 1.1),)),
    ("workload tones", WORKLOAD_TONES),
    ("tone 1.86 GHz", ((1901, 1.0, 2.3),)),
)


def rows(long_taps=LONG_TAPS):
    for skew_name, skews in SKEW_SETS:
        for signal_name, tones in SIGNALS:
            bins = [cycles for cycles, _, _ in tones]
            clean = interleave(sample_tones((0.0,) * SAMPLES, tones, FRAMES, PEAK))
            frames = sample_tones(skews, tones, FRAMES, PEAK)
            raw = interleave(frames)
            figures = [sfdr(clean, bins), sfdr(raw, bins)]
            for taps in MODEL_TAPS:
                corrected = cascade(frames, coefficient_sets(skews, taps), taps)[2]
                figures.append(sfdr(interleave(corrected), bins))
            if long_taps:
                figures.append(sfdr(float_cascade(raw, float_sets(skews, long_taps), long_taps), bins))
            yield skew_name, signal_name, figures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.report", description="SFDR before and after correction.")
    parser.add_argument("--long-taps", type=int, default=LONG_TAPS,
                        help="taps of the floating-point reference column, 0 to leave it out")
    arguments = parser.parse_args(argv)

    headings = ["skews", "input", "no skew", "skewed"] + [f"{taps} taps" for taps in MODEL_TAPS]
    if arguments.long_taps:
        headings.append(f"{arguments.long_taps} taps float")
    widths = [22, 16] + [max(8, len(heading)) for heading in headings[2:]]
    rule = "  ".join("=" * width for width in widths)
    print(f"SFDR in dB over {FRAMES * SAMPLES} samples at {SAMPLE_RATE / 1e9:g} GS/s, peak {PEAK} LSB")
    print(rule)
    print("  ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip())
    print(rule)
    for skew_name, signal_name, figures in rows(arguments.long_taps):
        cells = [skew_name, signal_name] + [f"{figure:.1f}" for figure in figures]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
