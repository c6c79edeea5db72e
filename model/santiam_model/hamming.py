LENGTH = 64
DATA_BITS = 57


def _column_values():
    data = [value for value in range(1, 64) if value & (value - 1)]
    parity = [1 << i for i in range(6)]
    return data + parity


# col(j) for positions 0 to 62, position 63 has none
COL = _column_values()

# position with col(j) == S, for S from 1 to 63
POSITION_OF_SYNDROME = [None] * 64
for _position, _value in enumerate(COL):
    POSITION_OF_SYNDROME[_value] = _position


def syndrome(bits):
    value = 0
    for j in range(LENGTH - 1):
        if bits[j]:
            value ^= COL[j]
    return value


def parity(bits):
    return sum(bits) & 1


def is_codeword(bits):
    return syndrome(bits) == 0 and parity(bits) == 0


def encode(data):
    """Return the 64-bit codeword of 57 data bits."""
    if len(data) != DATA_BITS:
        raise ValueError("expected 57 data bits")
    word = [int(bit) & 1 for bit in data] + [0] * 7
    check = syndrome(word)
    for i in range(6):
        word[DATA_BITS + i] = (check >> i) & 1
    word[LENGTH - 1] = parity(word[:LENGTH - 1])
    return word


def hard_decode(bits):
    """Return (valid, corrected word) by the decoder's Hamming rule."""
    check = syndrome(bits)
    odd = parity(bits)
    word = list(bits)
    if check == 0 and odd == 0:
        return True, word
    if check != 0 and odd == 1:
        word[POSITION_OF_SYNDROME[check]] ^= 1
        return True, word
    if check == 0 and odd == 1:
        word[LENGTH - 1] ^= 1
        return True, word
    return False, word
