import dataclasses
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from carrier import cosine_table, negative_sine_table
from geometry import (BEAMS, CHANNELS, DEFAULT_SLOPES, QUADRANTS, element_of,
                      quadrant_offsets, set_delays, split_delays)
from stimulus import constant_record, stimulus, stimulus_record, write_sine_hex

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

ROWS = 512
GATES = 8
PAIRS = GATES * BEAMS
FRAME_WORDS = 1 + 2 * PAIRS
PSUM_BITS = 27
BEAM_BITS = 29
DEMOD_BITS = 30
GATE_ACC_BITS = 39
Z_BITS = 16
CORR_BITS = 32
CORR_SHIFT = 5
MAX_ENSEMBLE = 16
SATURATED_MAX = 2047
TILES = ((0, 0), (4, 0), (0, 4), (4, 4))

COSINE = np.array(cosine_table(), dtype=np.int64)
NEGATIVE_SINE = np.array(negative_sine_table(), dtype=np.int64)

__all__ = [
    "Config", "Tracker", "PassThrough", "PulseTrace", "package_taps",
    "stimulus", "stimulus_record", "constant_record", "write_sine_hex",
    "element_of", "pulse_datapath", "autocorrelation_update", "search_move",
    "header_word", "pair_words", "round5", "saturated_results",
]


def package_taps(path=REPOSITORY / "rtl" / "rxbf_pkg.sv"):
    text = pathlib.Path(path).read_text()
    return int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", text).group(1))


def fits_signed(values, bits):
    values = np.asarray(values)
    return bool(np.all(values >= -(1 << (bits - 1))) and np.all(values < (1 << (bits - 1))))


def saturate(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round5(value):
    return (value + 16) >> CORR_SHIFT


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# CONFIGURATION

@dataclasses.dataclass
class Config:
    taps: int = 8
    replay: bool = True
    search: bool = False
    load_set: bool = False
    ens_len: int = 8
    set_column: int = 2
    set_row: int = 2
    phase_inc: int = 16384
    gate_shift: int = 16
    score_mask: int = 0xFF
    threshold: int = 0
    slope_x: list = None
    slope_y: list = None
    gate_start: list = dataclasses.field(default_factory=lambda: [64 * g for g in range(GATES)])
    gate_len: list = dataclasses.field(default_factory=lambda: [64] * GATES)
    weights: list = dataclasses.field(
        default_factory=lambda: [[255] * CHANNELS for _ in range(QUADRANTS)])

    def __post_init__(self):
        if self.slope_x is None:
            self.slope_x = list(DEFAULT_SLOPES[self.taps])
        if self.slope_y is None:
            self.slope_y = list(DEFAULT_SLOPES[self.taps])

    def copy(self):
        return dataclasses.replace(
            self, slope_x=list(self.slope_x), slope_y=list(self.slope_y),
            gate_start=list(self.gate_start), gate_len=list(self.gate_len),
            weights=[list(row) for row in self.weights])

    def refusal(self):
        """Reason the top node refuses a commit of these shadows, or None."""
        if not 1 <= self.ens_len <= MAX_ENSEMBLE:
            return "ENS_LEN out of range"
        if self.set_column > 4 or self.set_row > 4:
            return "SET_POS out of range"
        for g in range(GATES):
            if self.gate_len[g] < 4:
                return f"gate {g} shorter than 4 rows"
            if self.gate_start[g] + self.gate_len[g] > ROWS:
                return f"gate {g} ends beyond row {ROWS}"
            if g > 0 and self.gate_start[g] < self.gate_start[g - 1] + self.gate_len[g - 1]:
                return f"gate {g} starts before the end of gate {g - 1}"
        return None

    def top_registers(self):
        registers = {
            0x00: int(self.replay) | int(self.search) << 1 | int(self.load_set) << 2,
            0x01: self.ens_len & 0x1F,
            0x02: (self.set_column & 7) | (self.set_row & 7) << 4,
            0x03: self.phase_inc & 0xFFFF,
            0x04: self.gate_shift & 0x1F,
            0x05: self.score_mask & 0xFF,
            0x06: self.threshold & 0xFFFF,
            0x07: (self.threshold >> 16) & 0xFFFF,
        }
        for i in range(8):
            registers[0x08 + i] = self.slope_x[i] & 0xFF
            registers[0x10 + i] = self.slope_y[i] & 0xFF
        for g in range(GATES):
            registers[0x18 + g] = self.gate_start[g] & 0x1FF
            registers[0x20 + g] = self.gate_len[g] & 0x3FF
        return registers

    def quadrant_registers(self, quadrant):
        return {j: self.weights[quadrant][j] & 0xFF for j in range(CHANNELS)}

    @classmethod
    def from_registers(cls, top, quadrants, taps=8):
        """Build from register values: top maps address to value, quadrants is
        a list of four such maps of WEIGHT[j]."""
        config = cls(taps=taps)
        config.replay = bool(top[0x00] & 1)
        config.search = bool(top[0x00] >> 1 & 1)
        config.load_set = bool(top[0x00] >> 2 & 1)
        config.ens_len = top[0x01] & 0x1F
        config.set_column = top[0x02] & 7
        config.set_row = top[0x02] >> 4 & 7
        config.phase_inc = top[0x03] & 0xFFFF
        config.gate_shift = top[0x04] & 0x1F
        config.score_mask = top[0x05] & 0xFF
        config.threshold = (top[0x06] & 0xFFFF) | (top[0x07] & 0xFFFF) << 16
        config.slope_x = [to_signed(top[0x08 + i], 8) for i in range(8)]
        config.slope_y = [to_signed(top[0x10 + i], 8) for i in range(8)]
        config.gate_start = [top[0x18 + g] & 0x1FF for g in range(GATES)]
        config.gate_len = [top[0x20 + g] & 0x3FF for g in range(GATES)]
        config.weights = [[quadrants[q][j] & 0xFF for j in range(CHANNELS)]
                          for q in range(QUADRANTS)]
        return config


# DATAPATH OF ONE PULSE

@dataclasses.dataclass
class PulseTrace:
    set_column: int
    set_row: int
    delays: np.ndarray            # [quadrant, beam, channel], eighths
    offsets: np.ndarray           # O_q
    whole: np.ndarray             # d after the clamp
    fraction: np.ndarray          # f after the clamp
    clamped: np.ndarray
    partials: np.ndarray          # P_q[s, b] as [quadrant, step, beam]
    beam_sums: np.ndarray         # S[s, b]
    in_phase: np.ndarray          # I[s, b]
    quadrature: np.ndarray        # Q[s, b]
    gate_sums: np.ndarray         # [gate, beam, I or Q] before the shift
    z: np.ndarray                 # [gate, beam, I or Q], 16 bits
    saturated: np.ndarray = None  # [gate, beam], z clamped in I, Q or both
    first: bool = False
    lag_one: bool = False
    accumulated: bool = False


def partial_beams(record, offsets, whole, fraction, weights):
    record = np.asarray(record, dtype=np.int64)
    margin = 64
    padded = np.zeros((QUADRANTS, CHANNELS, ROWS + 2 * margin), dtype=np.int64)
    padded[:, :, margin:margin + ROWS] = record
    steps = np.arange(ROWS, dtype=np.int64)
    weight = np.asarray(weights, dtype=np.int64)
    partials = np.zeros((QUADRANTS, ROWS, BEAMS), dtype=np.int64)
    channel_index = np.arange(CHANNELS)[None, :, None]
    for q in range(QUADRANTS):
        start = margin + offsets[q] + whole[q]
        tap0 = padded[q][channel_index, start[:, :, None] + steps[None, None, :]]
        tap1 = padded[q][channel_index, start[:, :, None] + 1 + steps[None, None, :]]
        f = fraction[q][:, :, None]
        interpolated = (8 - f) * tap0 + f * tap1
        partials[q] = np.einsum("bjs,j->sb", interpolated, weight[q])
    return partials


def demodulate(beam_sums, phase_inc):
    steps = np.arange(ROWS, dtype=np.int64)
    index = ((steps * phase_inc) & 0xFFFF) >> 8
    in_phase = (beam_sums * COSINE[index][:, None]) >> 11
    quadrature = (beam_sums * NEGATIVE_SINE[index][:, None]) >> 11
    return in_phase, quadrature


def integrate_gates(in_phase, quadrature, gate_start, gate_len, gate_shift):
    sums = np.zeros((GATES, BEAMS, 2), dtype=np.int64)
    for g in range(GATES):
        rows = slice(gate_start[g], gate_start[g] + gate_len[g])
        sums[g, :, 0] = in_phase[rows].sum(axis=0)
        sums[g, :, 1] = quadrature[rows].sum(axis=0)
    return sums, saturate(sums >> gate_shift, Z_BITS)


def saturated_results(gate_sums, gate_shift):
    shifted = np.asarray(gate_sums) >> gate_shift
    limit = 1 << (Z_BITS - 1)
    return ((shifted < -limit) | (shifted >= limit)).any(axis=-1)


def pulse_datapath(record, config, set_column, set_row, taps):
    delays = set_delays(config.slope_x, config.slope_y, set_column, set_row)
    offsets = quadrant_offsets(delays)
    whole, fraction, clamped, _ = split_delays(delays, offsets, taps)
    partials = partial_beams(record, offsets, whole, fraction, config.weights)
    assert fits_signed(partials, PSUM_BITS)
    beam_sums = partials.sum(axis=0)
    assert fits_signed(beam_sums, BEAM_BITS)
    in_phase, quadrature = demodulate(beam_sums, config.phase_inc)
    assert fits_signed(in_phase, DEMOD_BITS) and fits_signed(quadrature, DEMOD_BITS)
    gate_sums, z = integrate_gates(in_phase, quadrature, config.gate_start,
                                   config.gate_len, config.gate_shift)
    assert fits_signed(gate_sums, GATE_ACC_BITS)
    return PulseTrace(set_column, set_row, delays, offsets, whole, fraction, clamped,
                      partials, beam_sums, in_phase, quadrature, gate_sums, z,
                      saturated_results(gate_sums, config.gate_shift))


# AUTOCORRELATION

class Bank:
    def __init__(self):
        self.r0 = [0] * PAIRS
        self.r1_real = [0] * PAIRS
        self.r1_imag = [0] * PAIRS
        self.z_in_phase = [0] * PAIRS
        self.z_quadrature = [0] * PAIRS


def autocorrelation_update(bank, pair, z_in_phase, z_quadrature, first, lag_one):
    previous_in_phase = bank.z_in_phase[pair]
    previous_quadrature = bank.z_quadrature[pair]
    power = round5(z_in_phase * z_in_phase + z_quadrature * z_quadrature)
    if first:
        bank.r0[pair] = power
        bank.r1_real[pair] = 0
        bank.r1_imag[pair] = 0
    else:
        bank.r0[pair] += power
        if lag_one:
            bank.r1_real[pair] += round5(z_in_phase * previous_in_phase
                                         + z_quadrature * previous_quadrature)
            bank.r1_imag[pair] += round5(z_quadrature * previous_in_phase
                                         - z_in_phase * previous_quadrature)
    bank.z_in_phase[pair] = z_in_phase
    bank.z_quadrature[pair] = z_quadrature


# RESULT FRAME

def header_word(frame_number, skipped, dropped, lag_one, pulses, set_column, set_row,
                best_beam, below_threshold, saturated=0):
    return ((frame_number & 0xFFFF) << 48
            | min(skipped, 255) << 40
            | min(dropped, 255) << 32
            | (lag_one & 0x1F) << 27
            | (pulses & 0x1F) << 22
            | (set_column & 7) << 19
            | (set_row & 7) << 16
            | (best_beam & 0xF) << 12
            | int(below_threshold) << 11
            | min(saturated, SATURATED_MAX))


def pair_words(r0, z_in_phase, z_quadrature, r1_real, r1_imag):
    if not 0 <= r0 < 1 << CORR_BITS:
        raise OverflowError(f"R0 {r0} outside 32 bits unsigned")
    for part in (r1_real, r1_imag):
        if not -(1 << (CORR_BITS - 1)) <= part < 1 << (CORR_BITS - 1):
            raise OverflowError(f"R1 part {part} outside 32 bits signed")
    row_even = r0 << 32 | (z_in_phase & 0xFFFF) << 16 | (z_quadrature & 0xFFFF)
    row_odd = (r1_real & 0xFFFFFFFF) << 32 | (r1_imag & 0xFFFFFFFF)
    return row_even, row_odd


def beam_scores(bank, score_mask):
    return [sum(bank.r0[16 * g + b] for g in range(GATES) if score_mask >> g & 1)
            for b in range(BEAMS)]


def search_move(set_column, set_row, best_beam, above_threshold, sweep_index):
    """Set position and sweep index for the next ensemble."""
    if above_threshold:
        u = best_beam & 3
        v = best_beam >> 2
        step_x = -1 if u == 0 else 1 if u == 3 else 0
        step_y = -1 if v == 0 else 1 if v == 3 else 0
        column = min(max(set_column + step_x, 0), 4)
        row = min(max(set_row + step_y, 0), 4)
        return column, row, sweep_index
    column, row = TILES[sweep_index]
    return column, row, (sweep_index + 1) % len(TILES)


# TRACKER

class Tracker:
    """Pulse-level model of the block from rst_core_n on."""

    def __init__(self, taps=None):
        self.taps = package_taps() if taps is None else taps
        self.reset_core()

    def reset_core(self):
        self.active = Config(taps=self.taps)
        self.staged = None
        self.set_column = self.active.set_column
        self.set_row = self.active.set_row
        self.sweep_index = 0
        self.last_best_beam = 0
        self.last_sweep = False
        self.scores = [0] * BEAMS
        self.position = 0                 # pulses done in the running ensemble
        self.ensemble_len = 0
        self.ensemble_skipped = False
        self.ensemble_column = 0
        self.ensemble_row = 0
        self.gap = True
        self.bank = Bank()
        self.lag_one_count = 0
        self.dropped_in_ensemble = 0
        self.saturated_in_ensemble = 0
        self.skipped_since_frame = 0
        self.frame_number = 0
        self.frames_waiting = 0
        self.dropped_total = 0
        self.skipped_total = 0
        self.frames_total = 0
        self.clamps = [0] * QUADRANTS
        self.last = None

    def commit(self, config):
        """Stage a configuration. Returns the refusal reason, or None when taken."""
        reason = config.refusal()
        if reason is None:
            self.staged = config.copy()
        return reason

    def frame_taken(self):
        """The last word of the oldest waiting frame was taken: its bank is free."""
        assert self.frames_waiting > 0
        self.frames_waiting -= 1

    def status(self):
        return {
            "DROPPED": self.dropped_total,
            "SKIPPED": self.skipped_total,
            "FRAMES": self.frames_total & 0xFFFF,
            "SEARCH": (self.set_column | self.set_row << 4 | self.last_best_beam << 8
                       | int(self.last_sweep) << 12),
            "CLAMPS": list(self.clamps),
        }

    def pulse(self, record, dropped=0, bank_free=None, replay=None):
        """Feed one accepted pulse.

        record is [quadrant, channel, row] (4 x 16 x 512), dropped counts the
        triggers dropped while this pulse was busy, and bank_free tells whether
        a bank was free at an ensemble's first pulse (None: the model's own
        bank state from frame_taken). Returns the frames this pulse completes.
        """
        starting = self.position == 0
        if starting and self.staged is not None:
            self.active = self.staged
            self.staged = None
            if self.active.load_set:
                self.set_column = self.active.set_column
                self.set_row = self.active.set_row
        config = self.active
        if replay is not None and bool(replay) != config.replay:
            raise ValueError("replay differs from the active CTRL.replay")
        self.dropped_total = min(self.dropped_total + dropped, 0xFFFF)

        if not config.replay:
            self.gap = True
            self.last = None
            return []

        if starting:
            if bank_free is None:
                bank_free = self.frames_waiting < 2
            self.ensemble_len = config.ens_len
            self.ensemble_skipped = not bank_free
            self.ensemble_column = self.set_column
            self.ensemble_row = self.set_row
            self.lag_one_count = 0
            self.dropped_in_ensemble = 0
            self.saturated_in_ensemble = 0
            if self.ensemble_skipped:
                self.skipped_since_frame += 1
                self.skipped_total = min(self.skipped_total + 1, 0xFFFF)

        trace = pulse_datapath(record, config, self.ensemble_column, self.ensemble_row,
                               self.taps)
        for q in range(QUADRANTS):
            self.clamps[q] = min(self.clamps[q] + ROWS * int(trace.clamped[q].sum()), 0xFFFF)
        trace.first = starting
        trace.lag_one = not starting and not self.gap
        trace.accumulated = not self.ensemble_skipped
        self.gap = dropped > 0
        self.dropped_in_ensemble += dropped
        self.last = trace

        if trace.accumulated:
            for g in range(GATES):
                for b in range(BEAMS):
                    autocorrelation_update(self.bank, 16 * g + b, int(trace.z[g, b, 0]),
                                           int(trace.z[g, b, 1]), trace.first, trace.lag_one)
            self.lag_one_count += int(trace.lag_one)
            self.saturated_in_ensemble += int(trace.saturated.sum())

        self.position += 1
        if self.position < self.ensemble_len:
            return []
        self.position = 0
        if self.ensemble_skipped:
            return []
        return [self._finish_ensemble(config)]

    def _finish_ensemble(self, config):
        scores = beam_scores(self.bank, config.score_mask)
        best = max(range(BEAMS), key=lambda b: (scores[b], -b))
        below = scores[best] < config.threshold
        words = [header_word(self.frame_number, self.skipped_since_frame,
                             self.dropped_in_ensemble, self.lag_one_count,
                             self.ensemble_len, self.ensemble_column, self.ensemble_row,
                             best, below, self.saturated_in_ensemble)]
        for pair in range(PAIRS):
            words.extend(pair_words(self.bank.r0[pair], self.bank.z_in_phase[pair],
                                    self.bank.z_quadrature[pair], self.bank.r1_real[pair],
                                    self.bank.r1_imag[pair]))
        self.frame_number = (self.frame_number + 1) & 0xFFFF
        self.frames_total += 1
        self.frames_waiting += 1
        self.skipped_since_frame = 0
        self.last_best_beam = best
        self.last_sweep = False
        if config.search:
            self.set_column, self.set_row, self.sweep_index = search_move(
                self.ensemble_column, self.ensemble_row, best, not below, self.sweep_index)
            self.last_sweep = below
        self.scores = scores
        return words


# PASS-THROUGH

class PassThrough:
    """Cycle model of raw_in to raw_out, three registers deep."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [0, 0, 0]
        self.data = [0, 0, 0]

    def step(self, in_valid, in_data):
        """Returns raw_out in this cycle, then takes raw_in at the edge."""
        out = (self.valid[2], self.data[2])
        held = in_data if in_valid else self.data[0]
        self.valid = [int(bool(in_valid)), self.valid[0], self.valid[1]]
        self.data = [held, self.data[0], self.data[1]]
        return out
