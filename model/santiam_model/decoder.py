from dataclasses import dataclass

from .chase import decode
from .hamming import LENGTH, is_codeword
from .softvalue import clamp

LANES = 8
RESET_WEIGHTS = (2, 3, 4, 5)


@dataclass(frozen=True)
class Weights:
    alpha1: int = RESET_WEIGHTS[0]
    alpha2: int = RESET_WEIGHTS[1]
    alpha3: int = RESET_WEIGHTS[2]
    beta: int = RESET_WEIGHTS[3]

    @property
    def register(self):
        return self.alpha1 | self.alpha2 << 4 | self.alpha3 << 8 | self.beta << 12


def clamp_lanes(channel, degrade_mask):
    """Set the magnitude of every value of each degraded lane to 0."""
    result = [list(row) for row in channel]
    for r in range(LENGTH):
        if (degrade_mask >> (r % LANES)) & 1:
            result[r] = [clamp(value) for value in result[r]]
    return result


def decode_codeword(channel, weights=Weights(), test_patterns=16):
    """Run rows, columns, rows, columns and return (decisions, error)."""
    extrinsic = [[0] * LENGTH for _ in range(LENGTH)]
    alphas = (0, weights.alpha1, weights.alpha2, weights.alpha3)

    # halves 0 to 2 update the extrinsic array in place
    for half in range(3):
        alpha = alphas[half]
        if half % 2 == 0:
            for r in range(LENGTH):
                _, extrinsic[r], _ = decode(channel[r], extrinsic[r], alpha, weights.beta, test_patterns)
        else:
            for c in range(LENGTH):
                column = [channel[r][c] for r in range(LENGTH)]
                column_extrinsic = [extrinsic[r][c] for r in range(LENGTH)]
                _, values, _ = decode(column, column_extrinsic, alpha, weights.beta, test_patterns)
                for r in range(LENGTH):
                    extrinsic[r][c] = values[r]

    # last half keeps decisions
    decisions = [[0] * LENGTH for _ in range(LENGTH)]
    error = False
    for c in range(LENGTH):
        column = [channel[r][c] for r in range(LENGTH)]
        column_extrinsic = [extrinsic[r][c] for r in range(LENGTH)]
        bits, _, fail = decode(column, column_extrinsic, alphas[3], weights.beta, test_patterns)
        error = error or fail
        for r in range(LENGTH):
            decisions[r][c] = bits[r]

    # row check over the payload rows that the payload writer reads
    for r in range(57):
        error = error or not is_codeword(decisions[r])
    return decisions, error
