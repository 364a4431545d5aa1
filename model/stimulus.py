import pathlib

import numpy as np

from carrier import sine_table
from geometry import quadrant_elements

SINT = sine_table()
_SINT_ARRAY = np.array(SINT, dtype=np.int64)


def clamp12(value):
    return min(max(value, -2048), 2047)


def stimulus(column, row, sample_row, pulse, amplitude, doppler, gx, gy, seed):
    phase = (64 * sample_row + doppler * pulse + gx * column + gy * row + seed) & 255
    dither = ((37 * column + 11 * row + 5 * sample_row + 29 * pulse + seed) & 31) - 16
    return clamp12(((amplitude * SINT[phase]) >> 11) + dither)


def stimulus_record(pulse, amplitude, doppler, gx, gy, seed, rows=512):
    """Record of one pulse as [quadrant, channel, row], for the stimulus above."""
    columns, element_rows = quadrant_elements()
    column = columns[:, :, None]
    row = element_rows[:, :, None]
    sample_row = np.arange(rows, dtype=np.int64)[None, None, :]
    phase = (64 * sample_row + doppler * pulse + gx * column + gy * row + seed) & 255
    dither = ((37 * column + 11 * row + 5 * sample_row + 29 * pulse + seed) & 31) - 16
    value = ((amplitude * _SINT_ARRAY[phase]) >> 11) + dither
    return np.clip(value, -2048, 2047).astype(np.int64)


def constant_record(value, rows=512):
    return np.full((4, 16, rows), value, dtype=np.int64)


def write_sine_hex(path):
    lines = [f"{value & 0xFFF:03x}" for value in SINT]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
