#!/usr/bin/env python3

import os
import sys
import traceback

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from santiam_model import lane
from santiam_model.alignment import predict
from santiam_model.channel import quantize, transmit
from santiam_model.chase import decode, reliabilities
from santiam_model.decoder import clamp_lanes, decode_codeword
from santiam_model.hamming import COL, is_codeword
from santiam_model.product import (PAYLOAD_BITS, encode_codeword, is_product_codeword,
                                   pack, payload_of, unpack)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def clean_channel(word, magnitude=4):
    return [[bit << 3 | magnitude for bit in row] for row in word]


def random_codeword(seed):
    random_state = numpy.random.RandomState(seed)
    payload = [int(bit) for bit in random_state.randint(0, 2, PAYLOAD_BITS)]
    return payload, encode_codeword(payload)


def values_at(default, changes):
    values = [default] * 64
    for position, value in changes.items():
        values[position] = value
    return values


# CODE

@test
def column_table():
    assert COL[:5] == [3, 5, 6, 7, 9]
    assert COL[56] == 63
    assert COL[57:] == [1, 2, 4, 8, 16, 32]
    assert sorted(COL) == list(range(1, 64))


@test
def encoder_rows_and_columns():
    for seed in range(3):
        payload, word = random_codeword(seed)
        assert is_product_codeword(word)
        assert all(is_codeword(row) for row in word)
        assert all(is_codeword([word[r][c] for r in range(64)]) for c in range(64))
        assert payload_of(word) == payload


@test
def packing_round_trip():
    for seed in range(3):
        payload, _ = random_codeword(seed)
        beats = pack(payload)
        assert len(beats) == 51
        assert all(0 <= beat < 1 << 64 for beat in beats)
        assert beats[50] >> 49 == 0
        assert unpack(beats) == payload
    payload = [0] * PAYLOAD_BITS
    payload[64] = 1
    payload[3248] = 1
    beats = pack(payload)
    assert beats[1] == 1 and beats[50] == 1 << 48


@test
def quantizer():
    values = quantize([0.4, 0.6, -0.4, -2.5, 9.0, -9.0, 3.49])
    assert values == [0x0, 0x1, 0x8, 0xB, 0x7, 0xF, 0x3]


# DECODE FUNCTION, HAND-WORKED VECTORS

@test
def decode_clean_zero_word():
    # LRP 0 to 3, the three-bit patterns give weight-4 words at metric 16
    strong = {j: 0x7 for j in (0, 1, 2, 3, 57, 58, 59, 63)}
    expected = values_at(0x5, strong)
    for extrinsic in ([0] * 64, [0xF] * 64):
        decision, extrinsic_out, fail = decode([0x4] * 64, extrinsic, 0, 5, 16)
        assert decision == [0] * 64
        assert extrinsic_out == expected
        assert not fail


@test
def decode_single_error_outside_lrp():
    # h = {10}, best candidate is t = 0 at metric 1, pairs at 3, all four at 5
    channel = values_at(0x1, {10: 0x9})
    decision, extrinsic_out, fail = decode(channel, [0] * 64, 0, 6, 16)
    expected = values_at(0x6, {j: 0x2 for j in range(11)})
    expected[60] = 0x4
    assert decision == [0] * 64
    assert extrinsic_out == expected
    assert not fail


@test
def decode_tie_goes_to_lower_pattern():
    # four candidates at metric 2, t = 1 wins with {0, 10, 11, 23}
    channel = values_at(0x1, {10: 0x9, 11: 0x9})
    decision, extrinsic_out, fail = decode(channel, [0] * 64, 0, 5, 16)
    assert decision == values_at(0, {0: 1, 10: 1, 11: 1, 23: 1})
    expected = values_at(0x5, {10: 0xD, 11: 0xD, 0: 0x8, 23: 0x8})
    for j in (1, 21, 2, 18, 3, 19):
        expected[j] = 0x0
    for j in (24, 25, 22, 20):
        expected[j] = 0x2
    assert extrinsic_out == expected
    assert not fail


@test
def decode_shift_rounds_down():
    # 3 + ((2 * -5) >>> 2) = 3 - 3 = 0, so every reliability is 0
    decision, extrinsic_out, fail = decode([0x3] * 64, [0xD] * 64, 2, 4, 16)
    expected = values_at(0x4, {j: 0x0 for j in (0, 1, 2, 3, 57, 58, 59, 63)})
    assert decision == [0] * 64
    assert extrinsic_out == expected
    assert not fail


@test
def decode_zero_sum_takes_channel_sign():
    # -3 + ((3 * 5) >>> 2) = 0, h follows the channel sign, all ones is a codeword
    decision, extrinsic_out, fail = decode([0xB] * 64, [0x5] * 64, 3, 6, 16)
    expected = values_at(0xE, {j: 0x8 for j in (0, 1, 2, 3, 57, 58, 59, 63)})
    assert decision == [1] * 64
    assert extrinsic_out == expected
    assert not fail


@test
def decode_failure_returns_hard_decision():
    # one test pattern, S = col(20) ^ col(21) = 1 with even parity
    channel = values_at(0x4, {20: 0x8, 21: 0x8})
    decision, extrinsic_out, fail = decode(channel, [0] * 64, 0, 5, 1)
    assert fail
    assert decision == values_at(0, {20: 1, 21: 1})
    assert extrinsic_out == values_at(0x0, {20: 0x8, 21: 0x8})


@test
def reliability_saturation():
    hard, reliability = reliabilities([0x7, 0xF, 0x2] + [0] * 61, [0x7, 0xF, 0xF] + [0] * 61, 7)
    # 7 + 12, -7 - 13, 2 - 13
    assert hard[:3] == [0, 1, 1]
    assert reliability[:3] == [15, 15, 11]


# ITERATIVE DECODE

@test
def clean_channel_decodes():
    payload, word = random_codeword(10)
    decisions, error = decode_codeword(clean_channel(word))
    assert payload_of(decisions) == payload
    assert not error


def corrupt_rows(word, errors_per_row, seed, magnitude):
    random_state = numpy.random.RandomState(seed)
    channel = clean_channel(word)
    for r in range(64):
        for position in random_state.choice(64, errors_per_row, replace=False):
            channel[r][position] = (1 - word[r][position]) << 3 | magnitude
    return channel


@test
def single_error_per_row():
    payload, word = random_codeword(11)
    for magnitude in (1, 4):
        decisions, error = decode_codeword(corrupt_rows(word, 1, 12, magnitude))
        assert decisions == word
        assert not error


# Two errors at the magnitude of the correct values leave the Chase decoder
# nothing to rank them by, so the double errors are weaker than the rest.
@test
def double_errors_per_row():
    payload, word = random_codeword(13)
    for magnitude in (1, 2):
        decisions, error = decode_codeword(corrupt_rows(word, 2, 14, magnitude))
        assert decisions == word
        assert not error


@test
def clamp_keeps_sign():
    channel = [[0xF, 0x3, 0x8, 0x0] * 16 for _ in range(64)]
    clamped = clamp_lanes(channel, 1 << 3)
    for r in range(64):
        assert clamped[r] == ([0x8, 0x0, 0x8, 0x0] * 16 if r % 8 == 3 else channel[r])


@test
def uncorrectable_codeword_is_flagged():
    # a codeword decoded to the wrong payload must carry the error flag
    random_state = numpy.random.RandomState(15)
    wrong = flagged = 0
    for _ in range(6):
        payload = [int(bit) for bit in random_state.randint(0, 2, PAYLOAD_BITS)]
        word = encode_codeword(payload)
        values = transmit([bit for row in word for bit in row], 4, 2.3, random_state)
        decisions, error = decode_codeword([values[64 * r:64 * r + 64] for r in range(64)])
        if payload_of(decisions) != payload:
            wrong += 1
            flagged += error
    assert wrong > 0
    assert flagged == wrong, "%d wrong, %d flagged" % (wrong, flagged)


# LANE FORMAT AND LOCK

def stream(offset, skew, start, words, word):
    channel = clean_channel(word)

    def transmit_word(index):
        superframe, codeword, position = lane.transmit_word_place(index)
        if codeword is None:
            return lane.MARKER_WORD
        return cached[position]

    lanes = []
    for lane_number in range(8):
        cached = lane.codeword_words(channel, lane_number)
        lanes.append(lane.bus_words(transmit_word, start, skew[lane_number], offset[lane_number], words))
    return lanes


@test
def lane_words_carry_rows():
    _, word = random_codeword(16)
    words = lane.codeword_words(clean_channel(word), 5)
    assert len(words) == 32
    # word 13 holds row 8 * 3 + 5, columns 16 to 31
    assert [value >> 3 for value in words[13]] == word[29][16:32]


@test
def marker_at_every_offset():
    _, word = random_codeword(17)
    for offset in range(16):
        lanes = stream([offset] * 8, [0] * 8, -20, 40, word)
        bus = lanes[0]
        # marker starts in bus word 20 at value position offset
        assert bus[20][offset] == lane.MARKER_WORD[0]
        assert lane.marker_offsets(bus[20], bus[21]) == [offset]


@test
def lock_after_second_marker():
    _, word = random_codeword(18)
    offsets = [0, 3, 7, 12, 15, 1, 9, 4]
    skews = [0, 8, 3, 6, 1, 4, 7, 2]
    lanes = stream(offsets, skews, -30, 3 * 257, word)
    result = predict(lanes, -30, skews, offsets)
    for number, events in enumerate(result["events"]):
        marker = 30 + skews[number]
        assert events[0] == (marker + 1, "verify", offsets[number])
        assert events[1] == (marker + 1 + 257, "locked", offsets[number])
    assert result["requests"] == []
    assert result["aligned"] == 258


# CASES

@test
def case_noise_taken_in_turn():
    import make_cases
    case = make_cases.Case("turns", 1, -60, (0.0, 2.5), 19)
    _, _, codewords = make_cases.build(case)
    for position, (_, channel) in enumerate(codewords.values()):
        clean = all(value & 7 == make_cases.AMPLITUDE for row in channel for value in row)
        assert clean == (position % 2 == 0)


@test
def flagged_runs():
    from make_cases import longest_run
    assert longest_run([]) == 0
    assert longest_run([1, 1, 0, 1, 1, 1, 0]) == 3


# RUNNER

def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
