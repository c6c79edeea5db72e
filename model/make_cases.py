#!/usr/bin/env python3

import argparse
import filecmp
import os
import sys
import tempfile
from dataclasses import dataclass, field

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from santiam_model import alignment, lane
from santiam_model.channel import transmit
from santiam_model.decoder import Weights, clamp_lanes, decode_codeword
from santiam_model.hamming import DATA_BITS
from santiam_model.product import PAYLOAD_BITS, encode_codeword, pack, payload_of

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
TEST_PATTERNS = 32
AMPLITUDE = 4
LANES = lane.LANES
SUPERFRAME_WORDS = lane.SUPERFRAME_WORDS
REALIGN_ERRORED = 8


@dataclass
class Case:
    name: str
    superframes: int
    start: int
    sigma: object                         # one sigma, or a tuple taken in turn per codeword
    seed: int
    offsets: tuple = (0,) * LANES
    skews: tuple = (0,) * LANES
    degrade_mask: int = 0
    weights: Weights = field(default_factory=Weights)
    repeated: bool = False
    undegraded: bool = False
    corrected: bool = True
    pattern_rows: tuple = ()              # rows whose columns 0 to 15 carry the marker signs
    pattern_codewords: tuple = tuple(range(8))
    stray_free: bool = False              # redraw codewords that show the marker signs anywhere else


# start is the transmit word in bus word 0 of a lane with no skew, counted
# from the marker of superframe 0, so a negative start begins in superframe -1
CASES = [
    Case("smoke", 5, -60, 0.0, 101),
    Case("workload", 10, -60, 1.6, 102,
         offsets=(0, 3, 7, 12, 15, 1, 9, 4), skews=(0, 1, 3, 2, 0, 1, 2, 3)),
    Case("noisy", 7, -60, (2.6, 2.3, 2.6, 1.6), 103, corrected=False,
         offsets=(2, 2, 5, 5, 8, 8, 11, 11), skews=(1, 0, 1, 0, 2, 0, 2, 0)),
    Case("degrade", 10, -60, 1.9, 104, degrade_mask=1 << 3, undegraded=True, corrected=False,
         offsets=(6, 0, 13, 3, 10, 14, 1, 7), skews=(0, 2, 1, 0, 1, 2, 0, 1)),
    Case("skew", 14, -60, 1.6, 105,
         offsets=(0, 5, 10, 15, 4, 9, 14, 3), skews=(0, 8, 3, 6, 1, 4, 7, 2)),
    Case("false_marker", 20, lane.codeword_first_word(0, 3) - 24, 0.0, 106,
         offsets=(5,) * LANES, repeated=True, pattern_rows=(0,)),
    Case("weights", 5, -60, 2.0, 107, weights=Weights(4, 6, 7, 3), corrected=False,
         offsets=(1, 4, 1, 4, 1, 4, 1, 4), skews=(0, 1, 0, 1, 0, 1, 0, 1)),
    Case("lane_faults", 50, -60, 1.6, 108,
         offsets=(3, 11, 6, 14, 1, 9, 12, 7), skews=(8, 8, 8, 8, 8, 0, 8, 8)),
    Case("marker_escape", 24, -2, 0.0, 108, stray_free=True, pattern_rows=(2, 5), pattern_codewords=(3,),
         offsets=(3, 8, 13, 2, 7, 12, 1, 6), skews=(0, 2, 1, 3, 0, 2, 1, 3)),
    Case("marker_escape_idle", 86, -2, 0.0, 109, repeated=True, pattern_rows=(2, 5),
         offsets=(3, 8, 13, 2, 7, 12, 1, 6), skews=(0, 2, 1, 3, 0, 2, 1, 3)),
    Case("core_reset_phase", 20, -60, 0.0, 110, stray_free=True,
         offsets=(4, 11, 0, 9, 14, 5, 2, 7), skews=(0, 7, 3, 6, 1, 4, 7, 2)),
    Case("stalls", 26, -60, 0.0, 108,
         offsets=(3, 11, 6, 0, 14, 8, 2, 13), skews=(2, 0, 1, 3, 0, 2, 1, 0)),
    Case("marker_five_lanes", 124, -2, 0.0, 111, repeated=True, pattern_rows=(1, 2, 4, 5, 6),
         offsets=(3, 8, 13, 2, 7, 12, 1, 6), skews=(0, 2, 1, 3, 0, 2, 1, 3)),
    Case("marker_lockstep", 140, -2, 0.0, 112, repeated=True, pattern_rows=tuple(range(LANES)),
         offsets=(3, 8, 13, 2, 7, 12, 1, 6), skews=(0, 2, 1, 3, 0, 2, 1, 3)),
    Case("core_clock_stop", 46, -60, 0.0, 113,
         offsets=(9, 2, 14, 5, 0, 11, 7, 4), skews=(1, 3, 0, 2, 3, 1, 0, 2)),
]


# CODEWORD CONTENT

def noise_sigmas(case):
    return tuple(case.sigma) if isinstance(case.sigma, tuple) else (case.sigma,)


def random_payload(random_state):
    return [int(bit) for bit in random_state.randint(0, 2, PAYLOAD_BITS)]


def planted(rows, lane_number, position):
    """True where word position of a codeword on this lane starts a planted pattern."""
    return any(lane_number == row % LANES and position == 4 * (row // LANES) for row in rows)


def marker_free(word, offset, rows):
    """True when a repeated codeword shows the marker only where intended."""
    channel = [[bit << 3 | AMPLITUDE for bit in row] for row in word]
    for lane_number in range(LANES):
        words = lane.codeword_words(channel, lane_number)

        def transmit_word(index, words=words):
            _, codeword, position = lane.transmit_word_place(index)
            return lane.MARKER_WORD if codeword is None else words[position]

        bus = lane.bus_words(transmit_word, 0, 0, offset, 2 * SUPERFRAME_WORDS)
        for w in range(1, len(bus)):
            _, codeword, position = lane.transmit_word_place(w - 1)
            true_marker = codeword is None
            intended = codeword is not None and planted(rows, lane_number, position)
            for found in lane.marker_offsets(bus[w - 1], bus[w]):
                if found != offset or not (true_marker or intended):
                    return False
    return True


def plant_patterns(payload, rows):
    for row in rows:
        for i in range(16):
            payload[row * DATA_BITS + i] = (lane.MARKER >> i) & 1


def repeated_codeword(random_state, offset, rows):
    """Draw payloads until the pattern rows carry the marker and nothing else matches."""
    while True:
        payload = random_payload(random_state)
        plant_patterns(payload, rows)
        word = encode_codeword(payload)
        if marker_free(word, offset, rows):
            return payload, word


MARKER_SIGNS = "".join(str((lane.MARKER >> i) & 1) for i in range(lane.VALUES_PER_WORD))


def stray_marker(channel, previous_tail, next_marker, rows):
    """True when a codeword's lane words show the marker signs where no marker or pattern starts.

    previous_tail holds the 15 values sent before the codeword on each lane, and
    next_marker is set for codeword 7, whose last words run into the next marker.
    """
    for lane_number in range(LANES):
        words = lane.codeword_words(channel, lane_number)
        values = list(previous_tail[lane_number]) + [value for word in words for value in word]
        if next_marker:
            values += lane.MARKER_WORD
        signs = "".join(str((value >> 3) & 1) for value in values)
        tail = len(previous_tail[lane_number])
        found = signs.find(MARKER_SIGNS)
        while found >= 0:
            start = found - tail
            marker = next_marker and start == lane.VALUES_PER_WORD * lane.WORDS_PER_CODEWORD
            pattern = start >= 0 and start % lane.VALUES_PER_WORD == 0 and \
                planted(rows, lane_number, start // lane.VALUES_PER_WORD)
            if not (marker or pattern):
                return True
            found = signs.find(MARKER_SIGNS, found + 1)
    return False


# STREAM

def words_per_lane(case):
    last_word = case.superframes * SUPERFRAME_WORDS - 1
    needed = max(last_word + 1 - case.start + skew + (1 if offset else 0)
                 for skew, offset in zip(case.skews, case.offsets))
    return needed + SUPERFRAME_WORDS


def build(case):
    random_state = numpy.random.RandomState(case.seed)
    words = words_per_lane(case)

    # superframes touched by any lane
    lowest = min(case.start - skew - 1 for skew in case.skews)
    highest = max(words - skew + case.start for skew in case.skews)
    first_superframe = lowest // SUPERFRAME_WORDS
    last_superframe = highest // SUPERFRAME_WORDS

    # payload and channel of every codeword, in stream order
    codewords = {}
    sigmas = noise_sigmas(case)
    if case.repeated:
        repeated = repeated_codeword(random_state, case.offsets[0], case.pattern_rows)
    tail = [lane.MARKER_WORD[1:]] * LANES
    for superframe in range(first_superframe, last_superframe + 1):
        for index in range(lane.CODEWORDS_PER_SUPERFRAME):
            rows = case.pattern_rows if index in case.pattern_codewords else ()
            sigma = sigmas[len(codewords) % len(sigmas)]
            while True:
                if case.repeated:
                    payload, word = repeated
                else:
                    payload = random_payload(random_state)
                    plant_patterns(payload, rows)
                    word = encode_codeword(payload)
                bits = [bit for row in word for bit in row]
                values = transmit(bits, AMPLITUDE, sigma, random_state)
                channel = [values[64 * r:64 * r + 64] for r in range(64)]
                last = index == lane.CODEWORDS_PER_SUPERFRAME - 1
                if not case.stray_free or not stray_marker(channel, tail, last, rows):
                    break
            codewords[superframe, index] = (payload, channel)
            if last:
                tail = [lane.MARKER_WORD[1:]] * LANES
            else:
                tail = [lane.codeword_words(channel, n)[-1][1:] for n in range(LANES)]

    # lane bus words
    lanes = []
    ranges = []
    for lane_number in range(LANES):
        cache = {}

        def transmit_word(index, lane_number=lane_number, cache=cache):
            superframe, codeword, position = lane.transmit_word_place(index)
            if codeword is None:
                return lane.MARKER_WORD
            key = superframe, codeword
            if key not in cache:
                cache[key] = lane.codeword_words(codewords[key][1], lane_number)
            return cache[key][position]

        skew = case.skews[lane_number]
        offset = case.offsets[lane_number]
        lanes.append(lane.bus_words(transmit_word, case.start, skew, offset, words))
        ranges.append(lane.value_range(case.start, skew, offset, words))

    # complete codewords up to the last listed superframe
    listed = []
    for superframe in range(first_superframe, case.superframes):
        for index in range(lane.CODEWORDS_PER_SUPERFRAME):
            first = lane.VALUES_PER_WORD * lane.codeword_first_word(superframe, index)
            last = first + lane.VALUES_PER_WORD * lane.WORDS_PER_CODEWORD - 1
            if all(low <= first and last <= high for low, high in ranges):
                listed.append((superframe, index))

    return lanes, listed, codewords


# DECODE AND WRITE

def hex_word(values):
    return "".join("%x" % value for value in reversed(values))


def write_lines(path, lines):
    with open(path, "w", newline="\n") as stream:
        stream.write("".join(line + "\n" for line in lines))


def decode_all(listed, codewords, degrade_mask, weights):
    payloads = []
    errors = []
    results = {}
    for key in listed:
        channel = clamp_lanes(codewords[key][1], degrade_mask)
        content = tuple(tuple(row) for row in channel)
        if content not in results:
            decisions, error = decode_codeword(channel, weights, TEST_PATTERNS)
            results[content] = payload_of(decisions), error
        payload, error = results[content]
        payloads.append(payload)
        errors.append(error)
    return payloads, errors


def longest_run(errors):
    longest = run = 0
    for error in errors:
        run = run + 1 if error else 0
        longest = max(longest, run)
    return longest


def payload_lines(payloads):
    return ["%016x" % beat for payload in payloads for beat in pack(payload)]


def generate(case, folder):
    lanes, listed, codewords = build(case)
    os.makedirs(folder, exist_ok=True)

    for lane_number, words in enumerate(lanes):
        write_lines(os.path.join(folder, "lane%d.hex" % lane_number), [hex_word(word) for word in words])

    sent = [codewords[key][0] for key in listed]
    decoded, errors = decode_all(listed, codewords, case.degrade_mask, case.weights)
    write_lines(os.path.join(folder, "sent.hex"), payload_lines(sent))
    write_lines(os.path.join(folder, "expected.hex"), payload_lines(decoded))
    write_lines(os.path.join(folder, "error.hex"), ["%d" % error for error in errors])
    summary = {"wrong": sum(a != b for a, b in zip(decoded, sent)), "flagged": sum(errors),
               "flagged_in_a_row": longest_run(errors)}

    if case.undegraded:
        plain, plain_errors = decode_all(listed, codewords, 0, case.weights)
        write_lines(os.path.join(folder, "expected_undegraded.hex"), payload_lines(plain))
        write_lines(os.path.join(folder, "error_undegraded.hex"), ["%d" % error for error in plain_errors])
        summary["undegraded_wrong"] = sum(a != b for a, b in zip(plain, sent))
        summary["undegraded_flagged"] = sum(plain_errors)
        summary["undegraded_flagged_in_a_row"] = longest_run(plain_errors)
        summary["clamp_changes"] = sum(a != b for a, b in zip(plain, decoded))

    if case.weights != Weights():
        reset, _ = decode_all(listed, codewords, case.degrade_mask, Weights())
        summary["reset_weights_wrong"] = sum(a != b for a, b in zip(reset, sent))
        summary["weights_changes"] = sum(a != b for a, b in zip(reset, decoded))

    prediction = alignment.predict(lanes, case.start, case.skews, case.offsets)
    write_lines(os.path.join(folder, "case.txt"), case_lines(case, lanes, listed, prediction))
    return summary, prediction


def case_lines(case, lanes, listed, prediction):
    starts = [position for position, key in enumerate(listed) if key[1] == 0]
    locks = []
    for events in prediction["events"]:
        first_lock = [index for index, event, _ in events if event == "locked"]
        locks.append(first_lock[0] if first_lock else -1)
    aligned = prediction["aligned"]
    first = -1
    if isinstance(aligned, int) and aligned % SUPERFRAME_WORDS == 1:
        key = (aligned // SUPERFRAME_WORDS, 0)
        first = listed.index(key) if key in listed else -1
    return [
        "generated_by model/make_cases.py",
        "words_per_lane %d" % len(lanes[0]),
        "codewords %d" % len(listed),
        "superframe_index %s" % " ".join(str(position) for position in starts),
        "test_patterns %d" % TEST_PATTERNS,
        "weights 0x%08x" % case.weights.register,
        "degrade_mask 0x%02x" % case.degrade_mask,
        "noise_sigma %s" % " ".join("%.2f" % sigma for sigma in noise_sigmas(case)),
        "amplitude %d" % AMPLITUDE,
        "seed %d" % case.seed,
        "lane_offset %s" % " ".join(str(offset) for offset in case.offsets),
        "lane_skew %s" % " ".join(str(skew) for skew in case.skews),
        "margin_words %d" % SUPERFRAME_WORDS,
        "lock_word %s" % " ".join(str(word) for word in locks),
        "realign_requests %d" % len(prediction["requests"]),
        "first_delivered %d" % first,
    ]


# A case that no longer shows what it was made for stops the run.
def problems(case, summary, prediction):
    found = []
    if case.corrected and summary["wrong"]:
        found.append("expected differs from sent")
    if case.name == "noisy" and not summary["wrong"]:
        found.append("every codeword corrected")
    if case.undegraded and (summary["undegraded_wrong"] or not summary["clamp_changes"]):
        found.append("the clamp changes nothing or the undegraded decode fails")
    if case.weights != Weights() and not summary["weights_changes"]:
        found.append("the weights change nothing")
    # Degrade runs clear the clamp within a few codewords, so the unclamped decode is the one held to this
    in_a_row = summary["undegraded_flagged_in_a_row" if case.undegraded else "flagged_in_a_row"]
    if in_a_row >= REALIGN_ERRORED:
        found.append("%d flagged codewords in a row, which make the fill realign" % in_a_row)
    if prediction["aligned"] is None or not isinstance(prediction["aligned"], int):
        found.append("the lanes do not align on one superframe")
    return found


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--only", nargs="*", help="case names to generate")
    arguments = parser.parse_args()

    cases = [case for case in CASES if not arguments.only or case.name in arguments.only]
    if arguments.check:
        return check(cases)
    failures = 0
    for case in cases:
        summary, prediction = generate(case, os.path.join(CASES_DIR, case.name))
        print(case.name, " ".join("%s %s" % item for item in summary.items()))
        for problem in problems(case, summary, prediction):
            print("%s: %s" % (case.name, problem))
            failures += 1
    return 1 if failures else 0


def check(cases):
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for case in cases:
            folder = os.path.join(scratch, case.name)
            summary, prediction = generate(case, folder)
            for problem in problems(case, summary, prediction):
                print("%s: %s" % (case.name, problem))
                failures += 1
            committed = os.path.join(CASES_DIR, case.name)
            names = sorted(set(os.listdir(folder)) | set(os.listdir(committed) if os.path.isdir(committed) else []))
            for name in names:
                new = os.path.join(folder, name)
                old = os.path.join(committed, name)
                if not (os.path.isfile(new) and os.path.isfile(old) and filecmp.cmp(new, old, shallow=False)):
                    print("differs: %s/%s" % (case.name, name))
                    failures += 1
    print("%d differences" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
