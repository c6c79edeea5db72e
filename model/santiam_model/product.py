from .hamming import LENGTH, DATA_BITS, encode, is_codeword

PAYLOAD_BITS = DATA_BITS * DATA_BITS
BEATS = 51
BEAT_BITS = 64


def encode_codeword(payload):
    """Return the 64 x 64 codeword of 3,249 payload bits as a list of rows."""
    if len(payload) != PAYLOAD_BITS:
        raise ValueError("expected 3249 payload bits")

    # rows 0 to 56
    rows = []
    for r in range(DATA_BITS):
        rows.append(encode(payload[r * DATA_BITS:(r + 1) * DATA_BITS]))

    # every column over rows 0 to 56
    word = [[0] * LENGTH for _ in range(LENGTH)]
    for c in range(LENGTH):
        column = encode([rows[r][c] for r in range(DATA_BITS)])
        for r in range(LENGTH):
            word[r][c] = column[r]
    return word


def is_product_codeword(word):
    rows_ok = all(is_codeword(row) for row in word)
    columns_ok = all(is_codeword([word[r][c] for r in range(LENGTH)]) for c in range(LENGTH))
    return rows_ok and columns_ok


def payload_of(word):
    return [word[k // DATA_BITS][k % DATA_BITS] for k in range(PAYLOAD_BITS)]


def pack(payload):
    """Return the 51 payload beats as integers."""
    beats = []
    for w in range(BEATS):
        value = 0
        for i in range(BEAT_BITS):
            k = w * BEAT_BITS + i
            if k < PAYLOAD_BITS and payload[k]:
                value |= 1 << i
        beats.append(value)
    return beats


def unpack(beats):
    if len(beats) != BEATS:
        raise ValueError("expected 51 beats")
    if beats[-1] >> (PAYLOAD_BITS - (BEATS - 1) * BEAT_BITS):
        raise ValueError("unused bits of the last beat are not zero")
    return [(beats[k // BEAT_BITS] >> (k % BEAT_BITS)) & 1 for k in range(PAYLOAD_BITS)]
