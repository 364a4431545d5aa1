import numpy as np

QUADRANTS = 4
CHANNELS = 16
BEAMS = 16
GRID = 8
SET_POSITIONS = 5

DEFAULT_SLOPES = {
    6: (-37, -27, -16, -5, 5, 16, 27, 37),
    7: (-50, -36, -21, -7, 7, 21, 36, 50),
    8: (-54, -39, -23, -8, 8, 23, 39, 54),
    9: (-54, -39, -23, -8, 8, 23, 39, 54),
    10: (-54, -39, -23, -8, 8, 23, 39, 54),
}

DEFAULT_EDGE_DEGREES = {6: 17, 7: 23, 8: 25, 9: 25, 10: 25}


def element_of(quadrant, channel):
    column = 4 * (quadrant & 1) + (channel & 3)
    row = 4 * (quadrant >> 1) + (channel >> 2)
    return column, row


def quadrant_elements():
    """Column and row of every element as [quadrant, channel] arrays."""
    columns = np.zeros((QUADRANTS, CHANNELS), dtype=np.int64)
    rows = np.zeros((QUADRANTS, CHANNELS), dtype=np.int64)
    for quadrant in range(QUADRANTS):
        for channel in range(CHANNELS):
            columns[quadrant, channel], rows[quadrant, channel] = element_of(quadrant, channel)
    return columns, rows


def exact_delay(slope_x, slope_y, column, row):
    """Delay in 1/128 sample."""
    return slope_x * (2 * column - 7) + slope_y * (2 * row - 7)


def rounded_delay(exact):
    """Delay in eighths of a sample."""
    return (exact + 8) // 16


def set_slopes(slope_x, slope_y, set_column, set_row):
    """Slopes of the set's 16 beams, b = 4 v + u."""
    beam_x = np.array([slope_x[set_column + (b & 3)] for b in range(BEAMS)], dtype=np.int64)
    beam_y = np.array([slope_y[set_row + (b >> 2)] for b in range(BEAMS)], dtype=np.int64)
    return beam_x, beam_y


def set_delays(slope_x, slope_y, set_column, set_row):
    """Rounded delays in eighths as [quadrant, beam, channel]."""
    beam_x, beam_y = set_slopes(slope_x, slope_y, set_column, set_row)
    columns, rows = quadrant_elements()
    exact = exact_delay(beam_x[None, :, None], beam_y[None, :, None],
                        columns[:, None, :], rows[:, None, :])
    return rounded_delay(exact)


def quadrant_offsets(delays):
    return delays.reshape(QUADRANTS, -1).min(axis=1) // 8


def split_delays(delays, offsets, taps):
    """Whole part, fraction and clamp flags of the local delays."""
    local = delays - 8 * offsets[:, None, None]
    whole = local >> 3
    fraction = local & 7
    clamped = whole > taps - 2
    whole = np.where(clamped, taps - 2, whole)
    fraction = np.where(clamped, 7, fraction)
    return whole, fraction, clamped, local
