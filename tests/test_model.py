import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import cascade, coefficients, estimator, frames, signals, spectrum, vectors  # noqa: E402

CASES = ROOT / "tests" / "cases"
VECTOR_FILES = (
    "workload_frames.hex", "workload_table.hex", "workload_expect.hex",
    "swap_table.hex", "swap_expect.hex",
    "saturate_frames.hex", "saturate_table.hex", "saturate_expect.hex",
)


def random_frames(count, seed, low=-2048, high=2047):
    rng = random.Random(seed)
    return [[rng.randint(low, high) for _ in range(8)] for _ in range(count)]


def sets_with(taps, changes):
    """Identity sets with {(lane, select): coefficients} replaced."""
    sets = cascade.identity_sets(taps)
    for (lane, select), coefficients_ in changes.items():
        sets[lane][select] = coefficients_
    return sets


def single_tap(taps, j, value=1024):
    coefficients_ = [0] * taps
    coefficients_[j] = value
    return coefficients_


# frames and table words

def test_frame_packing():
    samples = [1, -1, 2047, -2048, 0, 0, 0, 5]
    word = frames.pack_frame(samples)
    assert f"{word:024x}" == "0050000000008007fffff001"
    assert frames.unpack_frame(word) == samples
    assert frames.pack_lane(samples, 3) == 0x005800
    assert frames.lane_samples(samples, 1) == (-1, 0)
    with pytest.raises(ValueError):
        frames.pack_frame([2048] + [0] * 7)


def test_hex_reader_refuses_bad_lines(tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text("// comment\n0050000000008007fffff001\n0050000000008007fffff0\n")
    with pytest.raises(ValueError, match=":3:"):
        frames.read_hex(path)
    path.write_text("0050000000008007fffff0g1\n")
    with pytest.raises(ValueError, match="not hex"):
        frames.read_hex(path)


def test_table_word_layout():
    words = cascade.pack_set([-1, 0, 0, 0, 1024, 0, 0, 2047])
    assert words == [0x7FF000000400000000000FFF]
    assert cascade.unpack_set(words, 8) == [-1, 0, 0, 0, 1024, 0, 0, 2047]

    ten = [1, 2, 3, 4, 5, 6, 7, 8, -2, -2048]
    words = cascade.pack_set(ten)
    assert len(words) == 2
    assert words[1] == 0x800FFE
    assert cascade.unpack_set(words, 10) == ten


@pytest.mark.parametrize("taps", [8, 10])
def test_load_order_and_wrap(taps):
    per_set = cascade.words_per_set(taps)
    rng = random.Random(taps)
    sets = [[[rng.randint(-2048, 2047) for _ in range(taps)] for _ in range(4)] for _ in range(4)]
    words = cascade.table_words(sets)
    assert len(words) == 16 * per_set
    assert words[per_set * (4 * 2 + 3)] == cascade.pack_set(sets[2][3])[0]

    base = 250
    table = [0] * 256
    for i, word in enumerate(words):
        table[(base + i) % 256] = word
    assert cascade.load(table, base, taps) == sets
    assert cascade.sets_from_words(words, taps) == sets


# fir arithmetic

@pytest.mark.parametrize("total, expected", [
    (0, 0), (511, 0), (512, 1), (1535, 1), (1536, 2),
    (-1, 0), (-512, 0), (-513, -1), (-1536, -1), (-1537, -2),
    (2048 * 1024 - 513, 2047), (2048 * 1024 - 512, 2047), (4000 * 1024, 2047),
    (-2048 * 1024 - 512, -2048), (-2048 * 1024 - 513, -2048), (-5000 * 1024, -2048),
])
def test_round_saturate(total, expected):
    assert cascade.round_saturate(total) == expected


@pytest.mark.parametrize("taps", range(6, 11))
def test_identity_passes_input(taps):
    data = random_frames(64, taps)
    for circular in (True, False):
        for output in cascade.cascade(data, cascade.identity_sets(taps), taps, circular):
            assert output == data


def test_stage1_products_by_hand():
    # lane 0 set 0: 2047 on the own sample, -2048 on sample 4 of the frame before
    sets = sets_with(8, {(0, 0): [0, 0, 0, -2048, 2047, 0, 0, 0]})
    data = [[0] * 8 for _ in range(5)]
    data[0][4], data[1][0] = 1, 1
    data[1][4], data[2][0] = -2048, 2047
    data[2][4], data[3][0] = 2047, -2048
    data[3][4], data[4][0] = 3, 2
    stage1 = cascade.cascade(data, sets, 8)[0]
    # 2047 - 2048 = -1 rounds to 0
    assert stage1[1][0] == 0
    # 2047 * 2047 + 2048 * 2048 is far above the limit
    assert stage1[2][0] == 2047
    # -2048 * 2047 - 2048 * 2047 is far below it
    assert stage1[3][0] == -2048
    # 2 * 2047 - 3 * 2048 = -2050, -2.002 rounds to -2
    assert stage1[4][0] == -2
    for f in range(5):
        assert stage1[f][1:] == data[f][1:]


def test_negative_half_rounds_up():
    half = single_tap(8, 4, 512)
    sets = sets_with(8, {(lane, select): half for lane in range(4) for select in range(2)})
    data = [[-3, -1, 1, 3, -2047, 2047, -2048, 0]]
    assert cascade.cascade(data, sets, 8)[0] == [[-1, 0, 1, 2, -1023, 1024, -1024, 0]]


def test_tap_offsets_by_hand():
    data = random_frames(6, 1)
    taps = 8

    # stage 1, lane 1 set 1, tap H + 1 reads 4 samples later
    sets = sets_with(taps, {(1, 1): single_tap(taps, 5)})
    stage1 = cascade.cascade(data, sets, taps)[0]
    assert [stage1[f][5] for f in range(5)] == [data[f + 1][1] for f in range(5)]

    # stage 2, lane 2, tap 0 reads 8 samples earlier
    sets = sets_with(taps, {(2, 2): single_tap(taps, 0)})
    stage2 = cascade.cascade(data, sets, taps)[1]
    assert [stage2[f][2] for f in range(1, 6)] == [data[f - 1][2] for f in range(1, 6)]
    assert [stage2[f][6] for f in range(1, 6)] == [data[f - 1][6] for f in range(1, 6)]

    # stage 3, lane 3, tap 7 reads 3 samples later
    sets = sets_with(taps, {(3, 3): single_tap(taps, 7)})
    stage3 = cascade.cascade(data, sets, taps)[2]
    assert [stage3[f][3] for f in range(6)] == [data[f][6] for f in range(6)]
    assert [stage3[f][7] for f in range(5)] == [data[f + 1][2] for f in range(5)]

    # the stream is circular: frame 0 of stage 2 reads the last frame
    assert stage2[0][2] == data[5][2]


# validity

@pytest.mark.parametrize("taps, windows", [
    (6, [(2, 1), (1, 1), (1, 1)]),
    (8, [(2, 2), (1, 1), (1, 1)]),
    (10, [(3, 2), (2, 1), (1, 1)]),
])
def test_valid_windows(taps, windows):
    assert [cascade.valid_window(stage, taps) for stage in (1, 2, 3)] == windows
    half = taps // 2
    for stage, spacing in cascade.SPACING.items():
        after = (7 + (half - 1) * spacing) // 8
        assert cascade.valid_window(stage, taps)[1] == after


def test_receive_gap():
    valid = [not 10 <= f <= 14 for f in range(30)]
    stage1, stage2, stage3 = cascade.cascade_valid(valid, 8)
    assert [f for f in range(30) if stage1[f]] == list(range(2, 8)) + list(range(17, 28))
    assert [f for f in range(30) if stage2[f]] == list(range(3, 7)) + list(range(18, 27))
    assert [f for f in range(30) if stage3[f]] == [4, 5] + list(range(19, 26))

    data = random_frames(30, 2)
    sets = coefficients.coefficient_sets(vectors.WORKLOAD_SKEWS, 8)
    dout, dout_valid = cascade.stream(data, valid, sets, 8)
    assert dout_valid == stage3
    assert all(dout[f] == [0] * 8 for f in range(30) if not dout_valid[f])

    # the contents of invalid frames never reach a valid output
    scrambled = [frame if ok else [2047] * 8 for frame, ok in zip(data, valid)]
    assert cascade.stream(scrambled, valid, sets, 8)[0] == dout


# swap

@pytest.mark.parametrize("stage, lag", [(1, 0), (2, 4), (3, 8)])
def test_swap_switch_frame(stage, lag):
    half = single_tap(8, 4, 512)
    new = cascade.identity_sets(8)
    for lane in range(4):
        for select in ([0, 1] if stage == 1 else [stage]):
            new[lane][select] = half
    data = random_frames(40, 3)
    g = 20
    output = cascade.swap(data, cascade.identity_sets(8), new, g, 8)[2]
    for f in range(40):
        expected = [(x + 1) >> 1 for x in data[f]] if f >= g - lag else data[f]
        assert output[f] == expected, f


def test_swap_mixes_frames_around_switch():
    data = signals.sample_tones(vectors.WORKLOAD_SKEWS, vectors.WORKLOAD_TONES, 48, vectors.PEAK)
    old = coefficients.coefficient_sets(vectors.WORKLOAD_SKEWS)
    new = coefficients.coefficient_sets(vectors.SWAP_SKEWS, gain=vectors.SWAP_GAIN)
    g = 24
    mixed = cascade.swap(data, old, new, g)[2]
    before = cascade.cascade(data, old, circular=False)[2]
    after = cascade.cascade(data, new, circular=False)[2]
    assert mixed[:g - 8] == before[:g - 8]
    assert mixed[g + 2:] == after[g + 2:]
    # frame g mixes too, because stage 3 reaches back into stage 2 of frame g - 1
    for f in range(g - 8, g + 1):
        assert mixed[f] != before[f] and mixed[f] != after[f], f


def test_swap_reaches_frame_after_switch():
    # stage 3 of frame g + 1 reads stage 2 of frame g, which reads stage 1 of frame g - 1
    new = cascade.identity_sets(8)
    for lane in range(4):
        new[lane][0] = new[lane][1] = single_tap(8, 4, 512)
    new[0][2] = single_tap(8, 0)
    new[0][3] = single_tap(8, 0)
    data = random_frames(40, 4)
    g = 20
    data[g - 1][4] = 1001
    mixed = cascade.swap(data, cascade.identity_sets(8), new, g, 8)[2]
    after = cascade.cascade(data, new, 8, circular=False)[2]
    assert mixed[g + 1][0] == 1001
    assert after[g + 1][0] == 501
    assert mixed[g + 2:] == after[g + 2:]


# estimator and capture

def test_estimator_by_hand():
    counting = [1, 2, 3, 4, 5, 6, 7, 8]
    data = [[1, 1, 1, 1, 1, 1, 1, 3]] + [list(counting) for _ in range(17)] + [[50] * 8]
    valid = [True] * len(data)
    data[5] = [100] * 8
    valid[5] = False

    accumulators, done = estimator.accumulate(data, valid, 4, start=1)
    assert done
    # 16 frames of p(p+1) products; accumulator 7: 3 * 1 across the start,
    # 8 * 1 for frames 2 to 4 and 7 to 17, nothing after the invalid frame 5
    assert accumulators == [32, 96, 192, 320, 480, 672, 896, 3 + 8 * 3 + 8 * 11]
    assert estimator.accumulate(data, valid, 2, start=1) == (accumulators, True)

    partial, done = estimator.accumulate(data, valid, 20, start=1)
    assert not done
    assert partial[0] == 16 * 2 + 50 * 50

    full_scale = [[-2048] * 8 for _ in range(16)]
    accumulators, done = estimator.accumulate(full_scale, [True] * 16, 4)
    assert accumulators == [16 << 22] * 7 + [15 << 22]


def test_estimate_registers():
    registers = estimator.estimate_registers([-1, (1 << 35) + 5, -(1 << 39), (1 << 39) - 1, 0, 0, 0, 0])
    assert registers[:4] == [
        (0xFFFFFFFF, 0xFFFFFFFF), (5, 8), (0, 0xFFFFFF80), (0xFFFFFFFF, 0x7F),
    ]
    assert estimator.estimate_address(7, True) == 0xBC


def test_capture_packing_by_hand():
    raw0 = [0, 0x123, 0, 0, 0, -1, 0, 0]
    corrected0 = [0, -2048, 0, 0, 0, 2047, 0, 0]
    raw1 = [0, 4, 0, 0, 0, 3, 0, 0]
    corrected1 = [0, 2, 0, 0, 0, 1, 0, 0]
    assert estimator.capture_entry(raw0, corrected0, 1) == 0x7FF800FFF123

    raw = [raw0, [9] * 8, raw1] + [[0] * 8] * 517
    corrected = [corrected0, [9] * 8, corrected1] + [[0] * 8] * 517
    valid = [True, False] + [True] * 518
    words, done = estimator.capture(raw, corrected, valid)
    assert done
    assert [len(lane) for lane in words] == [256] * 4
    word = words[1][0]
    assert f"{word:024x}" == "0010020030047ff800fff123"
    assert estimator.split_capture_word(word) == (0x30047FF800FFF123, 0x00100200)
    assert [estimator.capture_register(word, s) for s in range(4)] == [0x00FFF123, 0x30047FF8, 0x00100200, 0]
    assert estimator.capture_address(1, 3, 2) == 0x5038

    words, done = estimator.capture(raw[:300], corrected[:300], valid[:300])
    assert not done


# coefficients

def test_coefficients_structure():
    assert coefficients.coefficient_sets([0.0] * 8, 8) == cascade.identity_sets(8)
    sets = coefficients.coefficient_sets(vectors.WORKLOAD_SKEWS, 8)
    identity = cascade.identity(8)
    # outputs are aligned to channel 0, so its own positions pass unchanged
    for lane in range(4):
        assert sets[lane][0] == identity
    assert sets[0][2] == sets[1][2] == identity
    assert sets[0][3] == sets[2][3] == identity
    assert sets[1][3] == sets[3][3] != identity


def test_correction_improves_sfdr():
    tones = vectors.WORKLOAD_TONES
    bins = [cycles for cycles, _, _ in tones]
    skews = vectors.WORKLOAD_SKEWS
    data = signals.sample_tones(skews, tones, 1024, vectors.PEAK)
    raw = frames.interleave(data)
    corrected = frames.interleave(cascade.cascade(data, coefficients.coefficient_sets(skews))[2])
    before = spectrum.sfdr(raw, bins)
    assert spectrum.sfdr(corrected, bins) > before + 10

    # long filters in floating point reach the floor of a skew-free input
    clean = frames.interleave(signals.sample_tones([0.0] * 8, tones, 1024, vectors.PEAK))
    ideal = signals.float_cascade(raw, coefficients.float_sets(skews, 48), 48)
    assert spectrum.sfdr(ideal, bins) > spectrum.sfdr(clean, bins) - 3


# vector files

def differences(expected_folder, actual_folder):
    found = []
    for name in VECTOR_FILES:
        expected = (Path(expected_folder) / name).read_text().splitlines()
        actual = (Path(actual_folder) / name).read_text().splitlines()
        if len(expected) != len(actual):
            found.append((name, "length", len(expected), len(actual)))
        found.extend((name, number, a, b) for number, (a, b) in enumerate(zip(expected, actual), 1) if a != b)
    return found


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    vectors.write_vectors(folder)
    return folder


def test_vector_files_are_current(regenerated):
    assert differences(CASES, regenerated) == []


def test_vector_files_load(regenerated):
    for name in VECTOR_FILES:
        lines = (CASES / name).read_text().splitlines()
        assert lines[0] == "// generated by model/vectors.py; do not edit"
        assert len(frames.read_hex(CASES / name)) == (16 * cascade.words_per_set() if "table" in name else 1024)
    data = frames.read_frames(CASES / "workload_frames.hex")
    sets = cascade.sets_from_words(frames.read_hex(CASES / "workload_table.hex"))
    expected = frames.read_frames(CASES / "workload_expect.hex")
    assert cascade.cascade(data, sets)[2] == expected


def test_comparison_sees_one_changed_value(regenerated, tmp_path):
    for name in VECTOR_FILES:
        (tmp_path / name).write_text((regenerated / name).read_text())
    path = tmp_path / "saturate_expect.hex"
    lines = path.read_text().splitlines()
    lines[500] = f"{int(lines[500], 16) ^ 1:024x}"
    path.write_text("\n".join(lines) + "\n")
    assert [entry[:2] for entry in differences(regenerated, tmp_path)] == [("saturate_expect.hex", 501)]
