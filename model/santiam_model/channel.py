import numpy

from .softvalue import make


def quantize(samples):
    """Round each sample to the nearest level and limit the magnitude to 7."""
    values = []
    for sample in samples:
        level = int(numpy.floor(abs(sample) + 0.5))
        values.append(make(1 if sample < 0 else 0, min(level, 7)))
    return values


def transmit(bits, amplitude, sigma, random_state):
    """Return soft values for bits sent as +amplitude (0) or -amplitude (1)."""
    levels = numpy.where(numpy.asarray(bits) == 0, float(amplitude), -float(amplitude))
    if sigma > 0:
        levels = levels + random_state.normal(0.0, sigma, size=levels.shape)
    return quantize(levels)
