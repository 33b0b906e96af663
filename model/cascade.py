from .frames import LANES, SAMPLES, SAMPLE_MAX, SAMPLE_MIN, deinterleave, interleave, to_field, to_signed

TAPS = 10
TAPS_RANGE = range(6, 11)
SPACING = {1: 4, 2: 2, 3: 1}
SWAP_LAG = {1: 0, 2: 4, 3: 8}
SELECTS = 4
SETS = LANES * SELECTS

COEF_BITS = 12
COEF_ONE = 1 << 10
ROUND = 1 << 9
SHIFT = 10

TABLE_WORDS = 256
WORD_TAPS = 8


def check_taps(taps):
    if taps not in TAPS_RANGE:
        raise ValueError(f"taps must be {TAPS_RANGE.start} to {TAPS_RANGE.stop - 1}, not {taps}")
    return taps


def center(taps):
    """H, the tap that applies to the output's own position."""
    return taps // 2


def identity(taps=TAPS):
    coefficients = [0] * check_taps(taps)
    coefficients[center(taps)] = COEF_ONE
    return coefficients


def identity_sets(taps=TAPS):
    """Reset state: sets[lane][select] all identity."""
    return [[identity(taps) for _ in range(SELECTS)] for _ in range(LANES)]


def select_of(stage, position):
    """Coefficient select used by output position n (0 to 7) of a stage."""
    if stage == 1:
        return 0 if position < LANES else 1
    return stage


def set_for(sets, stage, position):
    return sets[position % LANES][select_of(stage, position)]


# table words

def words_per_set(taps=TAPS):
    return 1 if check_taps(taps) <= WORD_TAPS else 2


def pack_set(coefficients):
    """One coefficient set to its table words, tap j at bits 12j+11:12j."""
    taps = check_taps(len(coefficients))
    words = []
    for first in range(0, taps, WORD_TAPS):
        word = 0
        for j, value in enumerate(coefficients[first:first + WORD_TAPS]):
            word |= to_field(value, COEF_BITS) << (COEF_BITS * j)
        words.append(word)
    return words


def unpack_set(words, taps=TAPS):
    if len(words) != words_per_set(taps):
        raise ValueError(f"{taps} taps take {words_per_set(taps)} table words, not {len(words)}")
    coefficients = []
    for j in range(taps):
        word = words[j // WORD_TAPS]
        coefficients.append(to_signed(word >> (COEF_BITS * (j % WORD_TAPS)), COEF_BITS))
    return coefficients


def table_words(sets):
    """sets[lane][select] to table words in load order, set 4k + s at position 4k + s."""
    taps = len(sets[0][0])
    words = []
    for lane in range(LANES):
        for select in range(SELECTS):
            coefficients = sets[lane][select]
            if len(coefficients) != taps:
                raise ValueError("every set must have the same number of taps")
            words.extend(pack_set(coefficients))
    return words


def load(table, base=0, taps=TAPS):
    """The sets that a load from table word `base` writes; the address wraps at 256."""
    per_set = words_per_set(taps)
    sets = [[None] * SELECTS for _ in range(LANES)]
    for position in range(SETS):
        first = base + per_set * position
        words = [table[(first + i) % TABLE_WORDS] for i in range(per_set)]
        sets[position // SELECTS][position % SELECTS] = unpack_set(words, taps)
    return sets


def sets_from_words(words, taps=TAPS):
    """Sets from the words of one load, in load order (as a table file holds them)."""
    if len(words) != SETS * words_per_set(taps):
        raise ValueError(f"a load takes {SETS * words_per_set(taps)} words, not {len(words)}")
    table = list(words) + [0] * (TABLE_WORDS - len(words))
    return load(table, 0, taps)


# fir

def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def round_saturate(acc):
    """Add half, shift right arithmetically by 10 and limit to 12 bits."""
    return saturate((acc + ROUND) >> SHIFT)


def stage_sums(sequence, stage, sets_of_frame, taps=TAPS, circular=True):
    """acc of every output of one stage (the products plus 512, before the shift).

    sets_of_frame(f) gives the sets used by frame f. With circular=True the
    sequence is one period of a looped stream. With circular=False a
    sample outside the sequence counts as zero, and the outputs that reach it
    are invalid by the window rule.
    """
    spacing = SPACING[stage]
    half = center(check_taps(taps))
    length = len(sequence)
    sums = []
    for index in range(length):
        frame, position = divmod(index, SAMPLES)
        coefficients = set_for(sets_of_frame(frame), stage, position)
        if len(coefficients) != taps:
            raise ValueError(f"stage {stage} set has {len(coefficients)} taps, not {taps}")
        acc = ROUND
        for j, value in enumerate(coefficients):
            source = index + (j - half) * spacing
            if circular:
                source %= length
            elif not 0 <= source < length:
                continue
            acc += value * sequence[source]
        sums.append(acc)
    return sums


def run_stage(sequence, stage, sets_of_frame, taps=TAPS, circular=True):
    return [saturate(acc >> SHIFT) for acc in stage_sums(sequence, stage, sets_of_frame, taps, circular)]


def _run(frames, sets_of_stage, taps, circular):
    sequence = interleave(frames)
    outputs = []
    for stage in (1, 2, 3):
        sequence = run_stage(sequence, stage, sets_of_stage(stage), taps, circular)
        outputs.append(deinterleave(sequence))
    return outputs


def cascade(frames, sets, taps=TAPS, circular=True):
    """Stage 1, 2 and 3 outputs (as frames) with one group of sets active throughout."""
    return _run(frames, lambda stage: lambda frame: sets, taps, circular)


def swap(frames, old_sets, new_sets, first_frame, taps=TAPS):
    """Stage outputs when stage 1 takes the new sets from frame g = first_frame on.

    Stage 2 takes them from frame g - 4 and stage 3 from g - 8, as every FIR
    switches on the same edge. The stream is not circular.
    """
    def sets_of_stage(stage):
        switch = first_frame - SWAP_LAG[stage]
        return lambda frame: new_sets if frame >= switch else old_sets
    return _run(frames, sets_of_stage, taps, False)


# validity

def valid_window(stage, taps=TAPS):
    """(B, A): a stage output of frame f needs input frames f - B to f + A."""
    half = center(check_taps(taps))
    spacing = SPACING[stage]

    # the last tap reaches taps - 1 - H stream samples ahead, H - 1 for an even count
    before = -(-half * spacing // SAMPLES)
    after = (SAMPLES - 1 + (taps - 1 - half) * spacing) // SAMPLES
    return before, after


def window_valid(valid, before, after):
    length = len(valid)
    return [
        all(0 <= g < length and valid[g] for g in range(f - before, f + after + 1))
        for f in range(length)
    ]


def cascade_valid(valid, taps=TAPS):
    """Validity of the stage 1, 2 and 3 outputs of a finite stream of frames."""
    stages = []
    for stage in (1, 2, 3):
        valid = window_valid(valid, *valid_window(stage, taps))
        stages.append(valid)
    return stages


def stream(frames, valid, sets, taps=TAPS):
    """dout_data frames (zero where invalid) and dout_valid for a finite stream."""
    corrected = cascade(frames, sets, taps, circular=False)[2]
    dout_valid = cascade_valid(valid, taps)[2]
    dout = [frame if ok else [0] * SAMPLES for frame, ok in zip(corrected, dout_valid)]
    return dout, dout_valid
