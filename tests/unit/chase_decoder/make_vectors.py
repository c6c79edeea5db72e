#!/usr/bin/env python3
"""Writes the chase_decoder unit test vectors from the reference model."""

import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from santiam_model.chase import decode, least_reliable, reliabilities  # noqa: E402
from santiam_model.hamming import COL, LENGTH, encode  # noqa: E402
from santiam_model.softvalue import make  # noqa: E402

CASES_DIR = os.path.join(REPOSITORY, "tests", "cases", "chase_decoder")
ROWS = 1500
SEED = 2024


def key_of(position):
    return COL[position] if position < LENGTH - 1 else 0


def pack(values):
    number = 0
    for j, value in enumerate(values):
        number |= (value & 15) << (4 * j)
    return number


def pack_bits(bits):
    number = 0
    for j, bit in enumerate(bits):
        number |= (bit & 1) << j
    return number


def random_values(generator, magnitudes):
    return [make(generator.randrange(2), generator.choice(magnitudes)) for _ in range(LENGTH)]


def noisy_codeword(generator, errors, magnitudes):
    word = encode([generator.randrange(2) for _ in range(57)])
    values = [make(bit, generator.choice(magnitudes)) for bit in word]
    for position in generator.sample(range(LENGTH), errors):
        values[position] ^= 8
        values[position] = (values[position] & 8) | generator.choice((0, 1, 2))
    return values


def with_kernel_lrps(generator, test_patterns):
    """A row whose least reliable positions hold a weight-4 codeword of the extended code."""
    count = test_patterns.bit_length() - 1
    while True:
        positions = generator.sample(range(LENGTH), 4)
        keys = [key_of(j) for j in positions]
        if keys[0] ^ keys[1] ^ keys[2] ^ keys[3] == 0:
            break
    values = random_values(generator, range(3, 8))
    low = generator.choice((0, 1))
    for position in positions:
        values[position] = make(generator.randrange(2), low + generator.randrange(2))
    if count == 5:
        extra = generator.choice([j for j in range(LENGTH) if j not in positions])
        values[extra] = make(generator.randrange(2), 2)
    return values


def make_row(generator, test_patterns, index):
    alpha = generator.randrange(8)
    beta = generator.randrange(8)
    kind = index % 10
    extrinsic = random_values(generator, range(8))
    if kind == 0:
        channel = random_values(generator, range(8))
    elif kind == 1:
        channel = random_values(generator, (2, 3))
        extrinsic = random_values(generator, (0, 4))
    elif kind == 2:
        channel = random_values(generator, (0,))
        if generator.randrange(2):
            extrinsic = random_values(generator, (0,))
    elif kind == 3:
        channel = noisy_codeword(generator, 6 + generator.randrange(10), range(0, 4))
    elif kind == 4:
        channel = with_kernel_lrps(generator, test_patterns)
        alpha = 0
    elif kind == 5:
        channel = random_values(generator, (7,))
        extrinsic = random_values(generator, (7,))
    else:
        channel = noisy_codeword(generator, generator.randrange(5), range(2, 8))
        if generator.randrange(3) == 0:
            extrinsic = noisy_codeword(generator, generator.randrange(3), range(0, 8))
    decision, extrinsic_out, fail = decode(channel, extrinsic, alpha, beta, test_patterns)
    # Patterns t and t^1 have opposite parity, and every odd-parity word is
    # corrected, so a decode with two or more patterns never fails.
    assert not fail
    return {
        "gap": generator.choice((0, 0, 0, 0, 1, 2, 3, generator.randrange(25))),
        "last": generator.randrange(2),
        "buffer": generator.randrange(2),
        "index": generator.randrange(8),
        "alpha": alpha,
        "beta": beta,
        "channel": pack(channel),
        "extrinsic": pack(extrinsic),
        "expected": pack(extrinsic_out),
        "decision": pack_bits(decision),
        "kind": kind,
    }


def kernel_rows(rows, test_patterns):
    count = 0
    for row in rows:
        if row["kind"] != 4:
            continue
        channel = [(row["channel"] >> (4 * j)) & 15 for j in range(LENGTH)]
        extrinsic = [(row["extrinsic"] >> (4 * j)) & 15 for j in range(LENGTH)]
        _, reliability = reliabilities(channel, extrinsic, row["alpha"])
        positions = least_reliable(reliability, test_patterns.bit_length() - 1)
        for first in range(len(positions)):
            chosen = [j for k, j in enumerate(positions) if k != first or len(positions) == 4]
            keys = [key_of(j) for j in chosen[:4]]
            if len(chosen) >= 4 and keys[0] ^ keys[1] ^ keys[2] ^ keys[3] == 0:
                count += 1
                break
    return count


def write(test_patterns):
    generator = random.Random(SEED + test_patterns)
    rows = [make_row(generator, test_patterns, index) for index in range(ROWS)]
    path = os.path.join(CASES_DIR, "rows_%d.txt" % test_patterns)
    with open(path, "w") as out:
        out.write("# Generated by tests/unit/chase_decoder/make_vectors.py from the reference model, TEST_PATTERNS %d.\n"
                  % test_patterns)
        out.write("# gap last buffer index alpha beta channel extrinsic expected decision\n")
        for row in rows:
            out.write("%d %d %d %d %d %d %064x %064x %064x %016x\n" % (
                row["gap"], row["last"], row["buffer"], row["index"], row["alpha"], row["beta"],
                row["channel"], row["extrinsic"], row["expected"], row["decision"]))
    print("%s: %d rows, %d with a weight-4 LRP set" % (
        os.path.relpath(path, REPOSITORY), len(rows), kernel_rows(rows, test_patterns)))


def main():
    os.makedirs(CASES_DIR, exist_ok=True)
    for test_patterns in (8, 16, 32):
        write(test_patterns)


if __name__ == "__main__":
    main()
