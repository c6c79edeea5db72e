from .hamming import LENGTH, hard_decode
from .softvalue import to_signed, sign_bit, make

MAX_RELIABILITY = 15
MAX_EXTRINSIC = 7


def _saturate(value):
    return max(-MAX_RELIABILITY, min(MAX_RELIABILITY, value))


def reliabilities(channel, extrinsic, alpha):
    """Return the hard decisions h and reliabilities r of one decode."""
    hard = []
    reliability = []
    for j in range(LENGTH):
        extra = to_signed(extrinsic[j]) if alpha else 0
        total = _saturate(to_signed(channel[j]) + ((alpha * extra) >> 2))
        if total < 0:
            hard.append(1)
        elif total > 0:
            hard.append(0)
        else:
            hard.append(sign_bit(channel[j]))
        reliability.append(abs(total))
    return hard, reliability


def least_reliable(reliability, count):
    order = sorted(range(LENGTH), key=lambda j: (reliability[j], j))
    return order[:count]


def candidates(hard, reliability, test_patterns):
    """Return (t, corrected word, metric) for every valid test pattern."""
    count = test_patterns.bit_length() - 1
    if test_patterns != 1 << count:
        raise ValueError("test_patterns must be a power of two")
    positions = least_reliable(reliability, count)
    valid = []
    for t in range(test_patterns):
        word = list(hard)
        for i in range(count):
            if (t >> i) & 1:
                word[positions[i]] ^= 1
        ok, word = hard_decode(word)
        if not ok:
            continue
        metric = sum(reliability[j] for j in range(LENGTH) if word[j] != hard[j])
        valid.append((t, word, metric))
    return valid


def decode(channel, extrinsic, alpha, beta, test_patterns):
    """Decode 64 soft values, returning (decision_bits, extrinsic_out, fail)."""
    hard, reliability = reliabilities(channel, extrinsic, alpha)
    valid = candidates(hard, reliability, test_patterns)

    # failed decode
    if not valid:
        return list(hard), [make(bit, 0) for bit in hard], True

    # decision, first smallest metric
    _, decision, best_metric = min(valid, key=lambda item: (item[2], item[0]))

    # soft output
    extrinsic_out = []
    for j in range(LENGTH):
        competitor = None
        for t, word, metric in valid:
            if word[j] != decision[j] and (competitor is None or metric < competitor):
                competitor = metric
        weight = beta if competitor is None else competitor - best_metric
        extrinsic_out.append(make(decision[j], min(weight, MAX_EXTRINSIC)))
    return list(decision), extrinsic_out, False
