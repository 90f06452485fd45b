from dataclasses import dataclass

LANES = 5
ROWS = 16
COLUMNS = 32
ROW_BLOCK = 4
COLUMN_BLOCK = 8
WORD_K = 16
GROUPS = 4
SLOTS = 8
GRID_BITS = 18
ACCUMULATOR_BITS = 49
CANONICAL_NAN = 0x7FC00000
NAN_CODES = (0x7F, 0xFF)


@dataclass
class Buffer:
    k_words: int
    activations: list
    weights: list


# e4m3 operands

def is_nan(code):
    return code & 0x7F == 0x7F


def magnitude_code(code):
    return code & 0x7F


def decode(code):
    exponent = (code >> 3) & 0xF
    significand = (8 if exponent else 0) | (code & 0x7)
    return code >> 7, significand, max(exponent, 1)


def product(a, b):
    sign_a, significand_a, exponent_a = decode(a)
    sign_b, significand_b, exponent_b = decode(b)
    magnitude = (significand_a * significand_b) << (exponent_a + exponent_b - 2)
    return -magnitude if sign_a != sign_b else magnitude


# pruner

def prune(group):
    ranked = sorted(range(4), key=lambda index: (-magnitude_code(group[index]), index))
    return [(index, group[index]) for index in sorted(ranked[:2])]


def prune_row(row, k_words):
    return [[prune(row[WORD_K * word + 4 * group:WORD_K * word + 4 * group + 4])
             for group in range(GROUPS)]
            for word in range(k_words)]


# weight compression

def compress_group(group):
    nonzero = [index for index in range(4) if magnitude_code(group[index])]
    if len(nonzero) > 2:
        raise ValueError(f"group {group} is not 2:4 sparse")
    fill = [index for index in range(4) if index not in nonzero]
    indices = sorted(nonzero + fill[:2 - len(nonzero)])
    return [(index, group[index]) for index in indices]


def compress_column(column, k_words):
    words = []
    for word in range(k_words):
        slots = []
        for group in range(GROUPS):
            start = WORD_K * word + 4 * group
            slots += compress_group(column[start:start + 4])
        words.append(slots)
    return words


def live_slots(slots, group):
    first, second = slots[2 * group], slots[2 * group + 1]
    # a repeated index in the second slot is dropped from the products only
    if second[0] == first[0]:
        return [first]
    return [first, second]


# dot product of one output element

def element(kept_row, weight_column, k_words):
    total = 0
    nan = False
    matches = []
    for word in range(k_words):
        slots = weight_column[word]
        nan |= any(is_nan(code) for _, code in slots)
        count = 0
        for group in range(GROUPS):
            weights = live_slots(slots, group)
            for act_index, act_code in kept_row[word][group]:
                nan |= is_nan(act_code)
                for weight_index, weight_code in weights:
                    if act_index != weight_index:
                        continue
                    count += 1
                    if not (is_nan(act_code) or is_nan(weight_code)):
                        total += product(act_code, weight_code)
        matches.append(count)
    return total, nan, matches


def check_accumulator(total):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    if not -limit <= total < limit:
        raise OverflowError(f"sum {total} does not fit {ACCUMULATOR_BITS} bits")


# fp32 conversion

def to_fp32(total):
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    position = magnitude.bit_length() - 1

    if position <= 23:
        significand = magnitude << (23 - position)
    else:
        shift = position - 23
        significand = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
        if significand >> 24:
            significand >>= 1
            position += 1

    exponent = position - GRID_BITS + 127
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# buffer results

def compute_detail(buffer):
    kept = [prune_row(row, buffer.k_words) for row in buffer.activations]
    sums, nans, matches = [], [], []
    for i in range(ROWS):
        row_sums, row_nans, row_matches = [], [], []
        for j in range(COLUMNS):
            total, nan, counts = element(kept[i], buffer.weights[j], buffer.k_words)
            check_accumulator(total)
            row_sums.append(total)
            row_nans.append(nan)
            row_matches.append(counts)
        sums.append(row_sums)
        nans.append(row_nans)
        matches.append(row_matches)
    return sums, nans, matches


def results_from(sums, nans):
    return [[CANONICAL_NAN if nans[i][j] else to_fp32(sums[i][j])
             for j in range(COLUMNS)]
            for i in range(ROWS)]


def compute(buffer):
    sums, nans, _ = compute_detail(buffer)
    return results_from(sums, nans)


# output tile rate

def pack_cycles(counts, lanes=LANES):
    leftover = 0
    step = 0
    cycles = 0
    while step < len(counts) or leftover:
        pending = leftover
        if leftover < lanes and step < len(counts):
            pending += counts[step]
            step += 1
        leftover = pending - min(lanes, pending)
        cycles += 1
    return cycles


def output_tile_interval(matches, lanes=LANES):
    interval = 0
    for row_block in range(ROWS // ROW_BLOCK):
        for column_block in range(COLUMNS // COLUMN_BLOCK):
            for i in range(ROW_BLOCK * row_block, ROW_BLOCK * (row_block + 1)):
                for j in range(COLUMN_BLOCK * column_block, COLUMN_BLOCK * (column_block + 1)):
                    interval = max(interval, pack_cycles(matches[i][j], lanes))
    return interval


def interval_bound(matches, k_words, lanes=LANES):
    most = max(sum(counts) for row in matches for counts in row)
    return max(k_words, -(-most // lanes))


# port beats

def activation_beats(buffer):
    beats = []
    for row_block in range(ROWS // ROW_BLOCK):
        for word in range(buffer.k_words):
            for pair in range(2):
                beat = 0
                for half in range(2):
                    row = buffer.activations[ROW_BLOCK * row_block + 2 * pair + half]
                    for k in range(WORD_K):
                        beat |= row[WORD_K * word + k] << (8 * (WORD_K * half + k))
                beats.append(beat)
    return beats


def weight_beats(buffer):
    beats = []
    for column_block in range(COLUMNS // COLUMN_BLOCK):
        columns = buffer.weights[COLUMN_BLOCK * column_block:COLUMN_BLOCK * (column_block + 1)]
        for word in range(buffer.k_words):
            values = [0, 0]
            indices = 0
            for j, column in enumerate(columns):
                for slot, (index, code) in enumerate(column[word]):
                    values[j // 4] |= code << (64 * (j % 4) + 8 * slot)
                    indices |= index << (16 * j + 2 * slot)
            beats += [values[0], values[1], indices]
    return beats


def result_beats(results):
    beats = []
    for row_block in range(ROWS // ROW_BLOCK):
        for column_block in range(COLUMNS // COLUMN_BLOCK):
            for beat_index in range(8):
                row = results[ROW_BLOCK * row_block + beat_index // 2]
                first = COLUMN_BLOCK * column_block + 4 * (beat_index % 2)
                beat = 0
                for n in range(4):
                    beat |= row[first + n] << (32 * n)
                beats.append(beat)
    return beats
