import math

AMPLITUDE = 2047
TABLE_SIZE = 256


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def cosine_table():
    return [round_half_away(AMPLITUDE * math.cos(2 * math.pi * p / TABLE_SIZE))
            for p in range(TABLE_SIZE)]


def negative_sine_table():
    return [round_half_away(-AMPLITUDE * math.sin(2 * math.pi * p / TABLE_SIZE))
            for p in range(TABLE_SIZE)]


def sine_table():
    return [round_half_away(AMPLITUDE * math.sin(2 * math.pi * i / TABLE_SIZE))
            for i in range(TABLE_SIZE)]


def rounding_margin():
    """Smallest distance of any table product from a rounding boundary."""
    margin = 1.0
    for p in range(TABLE_SIZE):
        angle = 2 * math.pi * p / TABLE_SIZE
        for value in (AMPLITUDE * math.cos(angle), AMPLITUDE * math.sin(angle)):
            fraction = abs(value) - math.floor(abs(value))
            if abs(fraction) > 1e-6 and abs(fraction - 1) > 1e-6:
                margin = min(margin, abs(fraction - 0.5))
    return margin
