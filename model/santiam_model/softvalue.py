def to_signed(value):
    magnitude = value & 7
    return -magnitude if value & 8 else magnitude


def sign_bit(value):
    return (value >> 3) & 1


def make(sign, magnitude):
    return ((sign & 1) << 3) | (magnitude & 7)


def clamp(value):
    return value & 8
