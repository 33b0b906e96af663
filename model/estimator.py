from .frames import LANES, SAMPLES, to_field, to_signed

ACC_BITS = 40
EXPONENT_MIN = 4
EXPONENT_MAX = 16

CAPTURE_FRAMES = 512
ENTRY_BITS = 48
LOW_BITS = 64
REGISTER_BITS = 32


def frame_count(exponent):
    """Frames of one estimation; N outside 4 to 16 acts as the nearest."""
    return 1 << max(EXPONENT_MIN, min(EXPONENT_MAX, exponent))


def accumulate(frames, valid, exponent, start=0):
    """The eight accumulators after an estimation that starts at frame `start`.

    Frames before `start` are not added, but a valid frame just before it still
    serves as the previous frame of accumulator 7. Returns the accumulators and
    whether all 2^N frames were found (est_done).
    """
    wanted = frame_count(exponent)
    accumulators = [0] * SAMPLES
    added = 0
    for index in range(start, len(frames)):
        if added == wanted:
            break
        if not valid[index]:
            continue
        samples = frames[index]
        for p in range(SAMPLES - 1):
            accumulators[p] += samples[p] * samples[p + 1]
        if index > 0 and valid[index - 1]:
            accumulators[SAMPLES - 1] += frames[index - 1][SAMPLES - 1] * samples[0]
        added += 1

    # 2^16 products of at most 2^22 stay far inside 40 bits, so the wrap never acts
    accumulators = [to_signed(value, ACC_BITS) for value in accumulators]
    return accumulators, added == wanted


def estimate_registers(accumulators):
    """(EST_LO, EST_HI) of each accumulator, EST_HI being bits 39:32 sign extended."""
    registers = []
    for value in accumulators:
        field = to_field(value, ACC_BITS)
        low = field & ((1 << REGISTER_BITS) - 1)
        high = to_signed(field >> REGISTER_BITS, ACC_BITS - REGISTER_BITS) & ((1 << REGISTER_BITS) - 1)
        registers.append((low, high))
    return registers


def capture_entry(raw, corrected, lane):
    """48 bits of one frame: raw k, raw k + 4, corrected k, corrected k + 4 from bit 0 up."""
    fields = (raw[lane], raw[lane + LANES], corrected[lane], corrected[lane + LANES])
    entry = 0
    for i, value in enumerate(fields):
        entry |= to_field(value) << (12 * i)
    return entry


def capture(raw_frames, corrected_frames, valid, start=0):
    """Capture words of every lane for the next 512 valid frames from `start`.

    Returns words[lane][w] (96 bits, the earlier frame at 47:0) and whether the
    capture completed (cap_done). An incomplete capture keeps its full words only.
    """
    taken = [index for index in range(start, len(valid)) if valid[index]][:CAPTURE_FRAMES]
    words = [[] for _ in range(LANES)]
    for lane in range(LANES):
        for pair in range(len(taken) // 2):
            earlier, later = taken[2 * pair], taken[2 * pair + 1]
            word = capture_entry(raw_frames[earlier], corrected_frames[earlier], lane)
            word |= capture_entry(raw_frames[later], corrected_frames[later], lane) << ENTRY_BITS
            words[lane].append(word)
    return words, len(taken) == CAPTURE_FRAMES


def split_capture_word(word):
    """Bits 63:0 for the 256x64 SRAM and 95:64 for the 256x32 SRAM."""
    return word & ((1 << LOW_BITS) - 1), word >> LOW_BITS


def capture_register(word, slot):
    """AXI read of bits 32s+31:32s of a capture word; slot 3 reads zero."""
    if slot not in range(4):
        raise ValueError(f"slot must be 0 to 3, not {slot}")
    if slot == 3:
        return 0
    return (word >> (REGISTER_BITS * slot)) & ((1 << REGISTER_BITS) - 1)


def capture_address(lane, word, slot):
    """Byte address of a capture register in the AXI window."""
    return 0x4000 + 0x1000 * lane + 16 * word + 4 * slot


def estimate_address(accumulator, high):
    return 0x80 + 8 * accumulator + (4 if high else 0)
