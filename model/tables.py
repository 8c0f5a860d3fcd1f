import math

SINE_STEPS = 1024
SINE_AMPLITUDE = 2047
ZC_LENGTH = 139
ZC_AMPLITUDE = 3


def round_half_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def quarter_sine(index):
    return round_half_away(SINE_AMPLITUDE * math.sin(2 * math.pi * (index + 0.5) / SINE_STEPS))


def sincos(phase_index):
    quadrant = phase_index >> 8
    index = phase_index & 0xFF
    sine = quarter_sine(index)
    cosine = quarter_sine(255 - index)
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def zc_reference(theta):
    angle = 2 * math.pi * theta / ZC_LENGTH
    return (round_half_away(ZC_AMPLITUDE * math.cos(angle)),
            round_half_away(ZC_AMPLITUDE * math.sin(angle)))
