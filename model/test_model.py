import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import stc_model as stc
from stc_model import Buffer, COLUMNS, GROUPS, ROWS, WORD_K


def reference_value(code):
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return sign * Fraction(mantissa, 8) * Fraction(1, 2 ** 6)
    return sign * (1 + Fraction(mantissa, 8)) * Fraction(2) ** (exponent - 7)


def reference_fp32(total):
    # float() is exact below 2^53 and struct then rounds once to binary32
    return struct.unpack("<I", struct.pack("<f", math.ldexp(float(total), -stc.GRID_BITS)))[0]


# operands

def test_decode_all_codes():
    one = 0x38
    for code in range(256):
        if stc.is_nan(code):
            continue
        assert Fraction(stc.product(code, one), 2 ** stc.GRID_BITS) == reference_value(code), hex(code)
    assert reference_value(0x7E) == 448
    assert stc.product(0x7E, 0x7E) == 448 * 448 * 2 ** stc.GRID_BITS
    assert stc.product(0x01, 0x81) == -1


# fp32 conversion

def test_fp32_random_sums():
    rng = random.Random(7)
    for _ in range(50000):
        width = rng.randrange(1, stc.ACCUMULATOR_BITS)
        total = rng.getrandbits(width) * rng.choice((1, -1))
        assert stc.to_fp32(total) == reference_fp32(total), total


def test_fp32_ties_and_carry():
    rng = random.Random(11)
    totals = []
    for shift in range(1, 24):
        for _ in range(200):
            significand = rng.randrange(1 << 23, 1 << 24)
            half = 1 << (shift - 1)
            base = significand << shift
            totals += [base + half, base + half - 1, base + half + 1]
        carry = ((1 << 24) - 1) << shift
        totals += [carry + (1 << (shift - 1)), carry + (1 << shift) - 1, carry + (1 << (shift - 1)) - 1]
    totals += [1, -1, (1 << 24) - 1, 1 << 24, (1 << 24) + 1, (1 << 25) + 3, (1 << 48) - 1, -(1 << 48)]
    for total in totals:
        for signed in (total, -total):
            assert stc.to_fp32(signed) == reference_fp32(signed), signed
    assert stc.to_fp32(0) == 0
    assert stc.to_fp32(((1 << 24) - 1) << 5 | 1 << 4) == (24 + 5 - 18 + 127) << 23


# pruner

def test_pruner_hand_worked():
    cases = [
        ([0x30, 0x10, 0x40, 0x20], [2, 0]),
        ([0x30, 0xB0, 0x30, 0x10], [0, 1]),
        ([0x10, 0x30, 0xB0, 0x30], [1, 2]),
        ([0x00, 0x80, 0x00, 0x80], [0, 1]),
        ([0x00, 0x00, 0x00, 0x01], [0, 3]),
        ([0x10, 0x40, 0x20, 0xA0], [1, 2]),
        ([0x01, 0x81, 0x02, 0x82], [2, 3]),
        ([0x7E, 0x00, 0x00, 0x7F], [0, 3]),
        ([0x00, 0xFF, 0x7E, 0x7F], [1, 3]),
        ([0x7F, 0xFF, 0x7F, 0x30], [0, 1]),
        ([0x08, 0x07, 0x87, 0x00], [0, 1]),
    ]
    for group, indices in cases:
        kept = stc.prune(group)
        assert [index for index, _ in kept] == sorted(indices), group
        assert all(group[index] == code for index, code in kept)


def test_weight_compression():
    assert stc.compress_group([0x00, 0x40, 0x00, 0xC0]) == [(1, 0x40), (3, 0xC0)]
    assert stc.compress_group([0x80, 0x00, 0x38, 0x00]) == [(0, 0x80), (2, 0x38)]
    assert stc.compress_group([0x00, 0x00, 0x00, 0x00]) == [(0, 0x00), (1, 0x00)]
    try:
        stc.compress_group([0x01, 0x00, 0x02, 0x03])
    except ValueError:
        pass
    else:
        raise AssertionError("three non-zero values were accepted")
    column = [0x00, 0x11, 0x00, 0x22] + [0x33, 0x00, 0x00, 0x00] + [0x00] * 8
    assert stc.compress_column(column, 1) == [[(1, 0x11), (3, 0x22), (0, 0x33), (1, 0x00),
                                               (0, 0x00), (1, 0x00), (0, 0x00), (1, 0x00)]]


# dense product with fractions

def reference_buffer(buffer):
    width = WORD_K * buffer.k_words
    dense_act = []
    for row in buffer.activations:
        dense = [Fraction(0)] * width
        nan = False
        for start in range(0, width, 4):
            group = row[start:start + 4]
            ranked = sorted(range(4), key=lambda index: (
                0 if stc.is_nan(group[index]) else 1,
                0 if stc.is_nan(group[index]) else -abs(reference_value(group[index])),
                index))
            for index in ranked[:2]:
                if stc.is_nan(group[index]):
                    nan = True
                else:
                    dense[start + index] = reference_value(group[index])
        dense_act.append((dense, nan))

    dense_wgt = []
    for column in buffer.weights:
        dense = [Fraction(0)] * width
        nan = False
        for word, slots in enumerate(column):
            for slot, (index, code) in enumerate(slots):
                nan |= stc.is_nan(code)
                if slot % 2 and index == slots[slot - 1][0]:
                    continue
                if not stc.is_nan(code):
                    dense[WORD_K * word + 4 * (slot // 2) + index] = reference_value(code)
        dense_wgt.append((dense, nan))

    results = []
    for act, act_nan in dense_act:
        row = []
        for wgt, wgt_nan in dense_wgt:
            if act_nan or wgt_nan:
                row.append(stc.CANONICAL_NAN)
                continue
            total = sum(a * b for a, b in zip(act, wgt)) * 2 ** stc.GRID_BITS
            assert total.denominator == 1
            row.append(reference_fp32(int(total)))
        results.append(row)
    return results


def small_buffer(rng, k_words):
    codes = [code for code in range(256) if not stc.is_nan(code)]
    pick = lambda: rng.choice(codes if rng.random() < 0.6 else [0x00, 0x80, 0x01, 0x83, 0x07, 0x7E, 0xFE])
    activations = [[pick() for _ in range(WORD_K * k_words)] for _ in range(ROWS)]
    weights = []
    for _ in range(COLUMNS):
        words = []
        for _ in range(k_words):
            slots = []
            for _ in range(GROUPS):
                indices = [rng.randrange(4), rng.randrange(4)]
                slots += [(index, pick()) for index in indices]
            words.append(slots)
        weights.append(words)
    return Buffer(k_words, activations, weights)


def test_matrix_against_fractions():
    rng = random.Random(3)
    buffer = small_buffer(rng, 2)
    buffer.activations[5][9] = 0x7F
    buffer.weights[7][1][4] = (buffer.weights[7][1][4][0], 0xFF)
    assert stc.compute(buffer) == reference_buffer(buffer)


# nan rule

def test_nan_rule():
    rng = random.Random(5)
    codes = [code for code in range(256) if not stc.is_nan(code)]
    k_words = 2
    activations = [[rng.choice(codes) for _ in range(WORD_K * k_words)] for _ in range(ROWS)]
    weights = [[[(index, rng.choice(codes)) for _ in range(GROUPS) for index in (0, 1)]
                for _ in range(k_words)] for _ in range(COLUMNS)]
    buffer = Buffer(k_words, activations, weights)
    assert all(result != stc.CANONICAL_NAN for row in stc.compute(buffer) for result in row)

    # row 3 nan at index 3, which no column holds
    activations[3][16 + 4:16 + 8] = [0x00, 0x00, 0x00, 0xFF]
    # column 4 nan at index 3, which no row keeps in word 0 group 2
    for row in activations:
        row[8:12] = [0x20, 0x21, 0x00, 0x00]
    weights[4][0][4:6] = [(1, 0x30), (3, 0x7F)]
    # column 9 nan in a repeated second slot, which forms no product
    weights[9][1][6:8] = [(2, 0x30), (2, 0x7F)]
    results = stc.compute(buffer)
    for i in range(ROWS):
        for j in range(COLUMNS):
            assert (results[i][j] == stc.CANONICAL_NAN) == (i == 3 or j in (4, 9)), (i, j)

    # cancelling products give +0
    activations[0] = [0x00] * (WORD_K * k_words)
    activations[0][0:2] = [0x45, 0x45]
    weights[0] = [[(0, 0x3A), (1, 0xBA)] + [(0, 0x80), (1, 0x00)] * 3 for _ in range(k_words)]
    assert stc.compute(buffer)[0][0] == 0


# beats and rate

def test_beat_positions():
    rng = random.Random(9)
    k_words = 3
    buffer = Buffer(k_words, [[0] * (WORD_K * k_words) for _ in range(ROWS)],
                    [[[(0, 0), (1, 0)] * GROUPS for _ in range(k_words)] for _ in range(COLUMNS)])
    buffer.activations[4 * 2 + 2 + 1][16 * 1 + 5] = 0xA5
    beats = stc.activation_beats(buffer)
    assert len(beats) == 8 * k_words
    assert beats[(2 * k_words + 1) * 2 + 1] == 0xA5 << (8 * (16 + 5))

    buffer.weights[8 * 1 + 6][2][5] = (3, 0x5A)
    beats = stc.weight_beats(buffer)
    assert len(beats) == 12 * k_words
    number = 3 * (1 * k_words + 2)
    assert beats[number + 1] == 0x5A << (64 * 2 + 8 * 5)
    assert (beats[number + 2] >> (16 * 6 + 2 * 5)) & 3 == 3

    results = [[rng.getrandbits(32) for _ in range(COLUMNS)] for _ in range(ROWS)]
    beats = stc.result_beats(results)
    assert len(beats) == 128
    assert (beats[8 * (4 * 2 + 3) + 5] >> 64) & 0xFFFFFFFF == results[4 * 2 + 2][8 * 3 + 4 + 2]


def test_pack_rate():
    assert stc.pack_cycles([8] * 40, 5) == 64
    assert stc.pack_cycles([8] * 64, 5) == 103
    assert stc.pack_cycles([5] * 64, 5) == 64
    assert stc.pack_cycles([8] * 48, 6) == 64
    assert stc.pack_cycles([8] * 64, 6) == 86
    assert stc.pack_cycles([6] * 64, 6) == 64
    assert stc.pack_cycles([0] * 5) == 5
    assert stc.pack_cycles([0, 8], 6) == 3
    assert stc.pack_cycles([8], 6) == 2


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            print(f"pass {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{failed} failed")
    sys.exit(1 if failed else 0)
