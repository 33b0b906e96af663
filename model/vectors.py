import argparse
import os
import random
import sys

from .cascade import LANES, SELECTS, SHIFT, TAPS, cascade, center, sets_from_words, stage_sums, table_words
from .coefficients import coefficient_sets
from .frames import SAMPLE_MAX, SAMPLE_MIN, SAMPLES, interleave, pack_frame, write_hex
from .signals import sample_tones

FRAMES = 1024
PEAK = 1843

# channel skews in full-rate intervals, channel 0 the reference
WORKLOAD_SKEWS = (0.0, 0.021, -0.034, 0.046, -0.017, 0.038, -0.043, 0.012)
SWAP_SKEWS = tuple(-1.5 * skew for skew in WORKLOAD_SKEWS)

# the correction leaves channel 0's timing alone, so half of the sets are the
# identity for any skews; the gain makes every swap set differ from the workload's
SWAP_GAIN = 0.875

# (cycles over the record, amplitude, phase), all below fs / 8
WORKLOAD_TONES = ((211, 1.0, 0.35), (367, 1.0, 1.9), (509, 1.0, 4.1), (643, 1.0, 2.7), (787, 1.0, 5.3))

SATURATE_SEED = 7


def workload_frames():
    return sample_tones(WORKLOAD_SKEWS, WORKLOAD_TONES, FRAMES, PEAK)


def saturate_frames(rng):
    return [[rng.getrandbits(12) + SAMPLE_MIN for _ in range(SAMPLES)] for _ in range(FRAMES)]


def saturate_sets(rng, taps):
    """Sets that drive every stage past both limits.

    Sets of the first kind hold multiples of 0.5 only, so about half of their
    sums fall exactly halfway between two outputs and exercise the rounding.
    The others have a centre tap near +1.9 or -2.0 and small side taps.
    """
    half = center(taps)
    sets = [[None] * SELECTS for _ in range(LANES)]
    for lane in range(LANES):
        for select in range(SELECTS):
            if (lane + select) % 2 == 0:
                coefficients = [rng.choice((0, 0, 512, -512, 1024, -1024)) for _ in range(taps)]
                coefficients[half] = rng.choice((1536, -2048, 1024, -1024))
            else:
                coefficients = [rng.randint(-300, 300) for _ in range(taps)]
                coefficients[half] = rng.choice((1946, -2048, 2047, -1946))
            sets[lane][select] = coefficients
    return sets


def stage_counts(frames, sets, taps):
    """Per stage: outputs above and below the limits, in range, and in-range ties below zero."""
    sequence = interleave(frames)
    counts = []
    for stage in (1, 2, 3):
        sums = stage_sums(sequence, stage, lambda frame: sets, taps)
        shifted = [acc >> SHIFT for acc in sums]
        above = sum(value > SAMPLE_MAX for value in shifted)
        below = sum(value < SAMPLE_MIN for value in shifted)
        in_range = len(shifted) - above - below
        negative_ties = sum(
            1 for acc, value in zip(sums, shifted)
            if SAMPLE_MIN <= value <= SAMPLE_MAX and acc % (1 << SHIFT) == 0 and acc < (1 << (SHIFT - 1))
        )
        counts.append({"above": above, "below": below, "in_range": in_range, "negative_ties": negative_ties})
        sequence = [max(SAMPLE_MIN, min(SAMPLE_MAX, value)) for value in shifted]
    return counts


def vectors(taps=TAPS):
    """Every vector file as name -> list of words, and the saturation counts."""
    files = {}

    frames = workload_frames()
    workload_sets = coefficient_sets(WORKLOAD_SKEWS, taps)
    files["workload_frames.hex"] = [pack_frame(frame) for frame in frames]
    files["workload_table.hex"] = table_words(workload_sets)
    files["workload_expect.hex"] = [pack_frame(frame) for frame in cascade(frames, workload_sets, taps)[2]]

    swap_sets = coefficient_sets(SWAP_SKEWS, taps, gain=SWAP_GAIN)
    files["swap_table.hex"] = table_words(swap_sets)
    files["swap_expect.hex"] = [pack_frame(frame) for frame in cascade(frames, swap_sets, taps)[2]]
    same = sum(a == b for lane_a, lane_b in zip(swap_sets, workload_sets) for a, b in zip(lane_a, lane_b))
    if same:
        raise RuntimeError(f"{same} swap sets equal the workload's")

    rng = random.Random(SATURATE_SEED)
    frames = saturate_frames(rng)
    sets = saturate_sets(rng, taps)
    files["saturate_frames.hex"] = [pack_frame(frame) for frame in frames]
    files["saturate_table.hex"] = table_words(sets)
    files["saturate_expect.hex"] = [pack_frame(frame) for frame in cascade(frames, sets, taps)[2]]
    counts = stage_counts(frames, sets, taps)
    for stage, stage_count in enumerate(counts, 1):
        for name, value in stage_count.items():
            if value == 0:
                raise RuntimeError(f"saturate vectors: stage {stage} has no {name.replace('_', ' ')} outputs")

    if sets_from_words(files["saturate_table.hex"], taps) != sets:
        raise RuntimeError("saturate table does not load back to its sets")
    return files, counts


def write_vectors(folder, taps=TAPS):
    files, counts = vectors(taps)
    os.makedirs(folder, exist_ok=True)
    for name, words in files.items():
        write_hex(os.path.join(folder, name), words)
    return files, counts


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors", description="Write the bench's vector files.")
    parser.add_argument("folder", help="output folder, tests/cases in the repository")
    parser.add_argument("--taps", type=int, default=TAPS, help=f"taps per FIR (default {TAPS})")
    arguments = parser.parse_args(argv)

    files, counts = write_vectors(arguments.folder, arguments.taps)
    for name, words in files.items():
        print(f"{name:22s} {len(words):5d} words")
    for stage, stage_count in enumerate(counts, 1):
        summary = ", ".join(f"{name.replace('_', ' ')} {value}" for name, value in stage_count.items())
        print(f"saturate stage {stage}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
