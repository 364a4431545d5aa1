import math
import pathlib
import re
import sys

import numpy as np
import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import rxbf_model as model
from carrier import cosine_table, negative_sine_table, rounding_margin
from geometry import (DEFAULT_EDGE_DEGREES, DEFAULT_SLOPES, element_of, quadrant_offsets,
                      rounded_delay, set_delays, split_delays)
from rxbf_model import (Config, PassThrough, Tracker, constant_record, stimulus,
                        stimulus_record, to_signed)
from sweeps import TAPS_RANGE, rounding_sweep, steering_sweep

TAPS = model.package_taps()


# HELPERS

def header_fields(word):
    return {
        "frame": word >> 48 & 0xFFFF,
        "skipped": word >> 40 & 0xFF,
        "dropped": word >> 32 & 0xFF,
        "lag_one": word >> 27 & 0x1F,
        "pulses": word >> 22 & 0x1F,
        "column": word >> 19 & 7,
        "row": word >> 16 & 7,
        "best": word >> 12 & 0xF,
        "below": word >> 11 & 1,
        "zero": word & 0x7FF,
    }


def pair_fields(frame, gate, beam):
    pair = 16 * gate + beam
    even = frame[1 + 2 * pair]
    odd = frame[2 + 2 * pair]
    return {
        "r0": even >> 32,
        "z": (to_signed(even >> 16, 16), to_signed(even, 16)),
        "r1": (to_signed(odd >> 32, 32), to_signed(odd, 32)),
    }


def echo(grid_column, grid_row, slopes=DEFAULT_SLOPES[TAPS]):
    return {"gx": -slopes[grid_column], "gy": -slopes[grid_row]}


def run_ensemble(tracker, length, amplitude=300, doppler=0, seed=3, first_pulse=0,
                 **direction):
    frames = []
    for p in range(first_pulse, first_pulse + length):
        frames += tracker.pulse(stimulus_record(p, amplitude, doppler, seed=seed, **direction))
    return frames


def scalar_partial(record, config, set_column, set_row, taps, quadrant, step, beam):
    """P_q[s, b] from the plan's formulas, one term at a time."""
    delays = {}
    for q in range(4):
        for b in range(16):
            sx = config.slope_x[set_column + b % 4]
            sy = config.slope_y[set_row + b // 4]
            for j in range(16):
                c, r = element_of(q, j)
                delays[q, b, j] = math.floor((sx * (2 * c - 7) + sy * (2 * r - 7) + 8) / 16)
    offset = math.floor(min(v for (q, _, _), v in delays.items() if q == quadrant) / 8)
    total = 0
    for j in range(16):
        local = delays[quadrant, beam, j] - 8 * offset
        whole, fraction = local // 8, local % 8
        if whole > taps - 2:
            whole, fraction = taps - 2, 7

        def sample(n):
            return int(record[quadrant, j, n]) if 0 <= n < 512 else 0

        row = step + offset + whole
        total += config.weights[quadrant][j] * ((8 - fraction) * sample(row)
                                                 + fraction * sample(row + 1))
    return total


# CARRIER AND STIMULUS TABLES

def test_carrier_table_values():
    cosine = cosine_table()
    negative_sine = negative_sine_table()
    assert cosine[0] == 2047 and negative_sine[0] == 0
    assert cosine[32] == 1447 and negative_sine[32] == -1447
    assert cosine[64] == 0 and negative_sine[64] == -2047
    assert negative_sine[1] == -50 and cosine[128] == -2047
    assert rounding_margin() > 1e-6


def test_carrier_rtl_matches_model():
    text = (REPOSITORY / "rtl" / "rxbf_carrier_table.sv").read_text()
    assert text.splitlines()[0].startswith("// ")
    entries = re.findall(r"8'd(\d+): begin cosine = (-?)12'sd(\d+); "
                         r"negative_sine = (-?)12'sd(\d+); end", text)
    assert len(entries) == 256
    for index, cos_sign, cos_value, sin_sign, sin_value in entries:
        p = int(index)
        assert int(cos_sign + cos_value) == cosine_table()[p]
        assert int(sin_sign + sin_value) == negative_sine_table()[p]


def test_sine_hex_matches_stimulus_table():
    lines = (REPOSITORY / "tests" / "cases" / "sine256.hex").read_text().split()
    assert len(lines) == 256
    values = [to_signed(int(line, 16), 12) for line in lines]
    assert values == [-n for n in negative_sine_table()]
    assert values[64] == 2047 and values[192] == -2047


def test_stimulus_record_matches_scalar_formula():
    record = stimulus_record(5, 1500, 20, -23, 39, 11)
    for q, j, n in [(0, 0, 0), (1, 5, 17), (2, 10, 300), (3, 15, 511), (3, 3, 100)]:
        c, r = element_of(q, j)
        assert record[q, j, n] == stimulus(c, r, n, 5, 1500, 20, -23, 39, 11)
    loud = stimulus_record(0, 4000, 0, 0, 0, 0)
    assert loud.max() == 2047 and loud.min() == -2048


# R1 SWEEP

@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_r1_grid_gives_distinct_delay_sets(taps):
    slopes = DEFAULT_SLOPES[taps]
    result = rounding_sweep(slopes, slopes, DEFAULT_EDGE_DEGREES[taps])
    print(f"taps {taps}: {result}")
    assert result["distinct_sets"] == 64
    assert result["quantized_error"] <= 1 / 16
    assert result["unquantized_error"] <= 1 / 16 + 7 / 128


def test_r1_whole_eighth_slopes_merge_grid_points():
    merged = [round(s / 16) * 16 for s in DEFAULT_SLOPES[8]]
    result = rounding_sweep(merged, merged, 25)
    assert result["distinct_sets"] < 64


# R8 SWEEP

@pytest.mark.parametrize("taps", TAPS_RANGE)
def test_r8_default_table_never_clamps(taps):
    slopes = DEFAULT_SLOPES[taps]
    result = steering_sweep(slopes, slopes, taps)
    print(f"taps {taps}: {result}")
    assert result["clamps"] == 0
    assert result["largest_whole"] + 1 < taps


def test_r8_wide_grid_clamps_at_six_taps():
    slopes = DEFAULT_SLOPES[8]
    result = steering_sweep(slopes, slopes, 6)
    assert result["clamps"] > 0 and result["failing_cases"] == 100


def test_clamp_sets_last_tap_and_counts():
    steep = [-127, -100, -60, -20, 20, 60, 100, 127]
    delays = set_delays(steep, steep, 4, 4)
    offsets = quadrant_offsets(delays)
    whole, fraction, clamped, local = split_delays(delays, offsets, TAPS)
    assert clamped.sum() > 0
    assert np.all(whole[clamped] == TAPS - 2) and np.all(fraction[clamped] == 7)
    assert np.array_equal(clamped, (local >> 3) > TAPS - 2)

    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, slope_x=steep, slope_y=steep, set_column=4, set_row=4,
                          load_set=True, ens_len=1))
    record = stimulus_record(0, 900, 0, 7, -3, 1)
    tracker.pulse(record)
    assert tracker.status()["CLAMPS"] == [min(512 * int(clamped[q].sum()), 0xFFFF) for q in range(4)]
    assert tracker.status()["CLAMPS"][0] == 0xFFFF
    for q, s, b in [(3, 100, 15), (0, 0, 0), (2, 511, 12)]:
        assert tracker.last.partials[q, s, b] == scalar_partial(
            record, tracker.active, 4, 4, TAPS, q, s, b)


@pytest.mark.parametrize("edge", [60, 75])
def test_clamp_count_per_beam_sample(edge):
    slopes = [round(edge * (2 * i - 7) / 7) for i in range(8)]
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, slope_x=slopes, slope_y=slopes, set_column=4,
                          set_row=4, load_set=True, ens_len=2))
    for p in range(2):
        tracker.pulse(stimulus_record(p, 900, 0, 7, -3, 1))
    pairs = [int(tracker.last.clamped[q].sum()) for q in range(4)]
    assert any(0 < 1024 * n < 0xFFFF for n in pairs)
    assert tracker.status()["CLAMPS"] == [min(2 * 512 * n, 0xFFFF) for n in pairs]


# PARTIAL SUMS

def test_partials_match_scalar_formula():
    config = Config(taps=TAPS, weights=[[(37 * q + 11 * j) & 255 for j in range(16)]
                                        for q in range(4)])
    record = stimulus_record(3, 2500, 9, 13, -40, 77)
    trace = model.pulse_datapath(record, config, 1, 3, TAPS)
    for q, s, b in [(0, 0, 0), (1, 255, 7), (2, 511, 15), (3, 3, 10), (3, 509, 5)]:
        assert trace.partials[q, s, b] == scalar_partial(record, config, 1, 3, TAPS, q, s, b)


@pytest.mark.parametrize("value", [2047, -2048])
def test_partial_sum_bound_full_scale(value):
    config = Config(taps=TAPS)
    trace = model.pulse_datapath(constant_record(value), config, 2, 2, TAPS)
    full = 16 * 255 * 8 * value
    assert trace.partials[:, 256, :].tolist() == [[full] * 16] * 4
    assert trace.beam_sums[256, 0] == 4 * full
    assert -(1 << 26) <= full < 1 << 26
    assert full >= 1 << 23 or full < -(1 << 23)
    assert model.fits_signed(trace.partials, 27) and model.fits_signed(trace.beam_sums, 29)


def package_width(name):
    text = (REPOSITORY / "rtl" / "rxbf_pkg.sv").read_text()
    return int(re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)", text).group(1))


def signed_bits(low, high):
    bits = 1
    while not -(1 << (bits - 1)) <= low <= high < 1 << (bits - 1):
        bits += 1
    return bits


def test_package_widths_hold_worst_case():
    slopes = range(-128, 128)
    extremes = [s * x for s in slopes for x in (-7, 7)]
    delays = [rounded_delay(2 * a) for a in (min(extremes), max(extremes))]
    assert delays == [-112, 112]
    offsets = [d // 8 for d in delays]
    assert signed_bits(*offsets) <= package_width("OFFSET_W")

    interpolated = (8 * -2048, 8 * 2047)
    product = (255 * interpolated[0], 255 * interpolated[1])
    partial = (16 * product[0], 16 * product[1])
    beam = (4 * partial[0], 4 * partial[1])
    sums = np.array([[beam[0]]] * 2 + [[beam[1]]] * 2, dtype=np.int64)
    sums = np.tile(sums, (128, 16))
    in_phase, quadrature = model.demodulate(sums, 1 << 15)
    demod = (int(min(in_phase.min(), quadrature.min())), int(max(in_phase.max(), quadrature.max())))
    gate = (512 * demod[0], 512 * demod[1])
    widths = {"INTERP_W": interpolated, "PRODUCT_W": product, "PSUM_W": partial,
              "BEAM_W": beam, "DEMOD_W": demod, "GATE_ACC_W": gate}
    for name, (low, high) in widths.items():
        print(f"{name}: {low} to {high}, {signed_bits(low, high)} bits")
        assert signed_bits(low, high) <= package_width(name), name
    assert signed_bits(*partial) == 27 and signed_bits(*beam) == 29

    power = model.round5(2 * 32768 ** 2)
    cross = model.round5(32768 ** 2 + 32767 * 32768)
    assert power == 1 << 26 and cross < 1 << 26
    assert 16 * power < 1 << package_width("CORR_W")
    assert 15 * power < 1 << (package_width("CORR_W") - 1)


# DEMODULATION AND GATES

def test_demodulation_uses_floor_shift_and_phase_index():
    sums = np.array([[1000], [-1000], [3], [-3]] + [[0]] * 508, dtype=np.int64)
    sums = np.repeat(sums, 16, axis=1)
    in_phase, quadrature = model.demodulate(sums, 16384 + 255)
    assert in_phase[0, 0] == (1000 * 2047) >> 11 == 999
    assert in_phase[1, 0] == (-1000 * cosine_table()[64]) >> 11
    assert quadrature[1, 0] == (-1000 * negative_sine_table()[64]) >> 11 == 999
    assert quadrature[3, 0] == (-3 * negative_sine_table()[(3 * (16384 + 255) & 0xFFFF) >> 8]) >> 11
    assert quadrature[3, 0] == -3


def test_gate_shift_and_saturation():
    in_phase = np.zeros((512, 16), dtype=np.int64)
    quadrature = np.zeros((512, 16), dtype=np.int64)
    in_phase[0:64, 0] = 1 << 20
    in_phase[0:64, 1] = -(1 << 20)
    in_phase[64:128, 2] = 3
    quadrature[64:128, 2] = -3
    starts = [64 * g for g in range(8)]
    sums, z = model.integrate_gates(in_phase, quadrature, starts, [64] * 8, 4)
    assert sums[0, 0, 0] == 64 << 20 and z[0, 0, 0] == 32767 and z[0, 1, 0] == -32768
    assert sums[1, 2, 0] == 192 and z[1, 2, 0] == 12 and z[1, 2, 1] == -12
    _, z = model.integrate_gates(in_phase, quadrature, starts, [64] * 8, 10)
    assert z[1, 2, 1] == -1 and z[1, 2, 0] == 0


# AUTOCORRELATION

@pytest.mark.parametrize("z", [(20000, 20000), (-32768, -32768), (32767, -32768)])
def test_autocorrelation_bound_sixteen_pulses(z):
    bank = model.Bank()
    for n in range(16):
        model.autocorrelation_update(bank, 0, z[0], z[1], first=n == 0, lag_one=n > 0)
    power = model.round5(z[0] ** 2 + z[1] ** 2)
    assert power <= 1 << 26
    assert bank.r0[0] == 16 * power < 1 << 32
    assert bank.r1_real[0] == 15 * power and bank.r1_imag[0] == 0
    even, odd = model.pair_words(bank.r0[0], z[0], z[1], bank.r1_real[0], bank.r1_imag[0])
    assert even >> 32 == bank.r0[0]
    assert to_signed(odd >> 32, 32) == bank.r1_real[0]
    assert 16 * (z[0] ** 2 + z[1] ** 2) >= 1 << 32


def test_autocorrelation_rounding_and_lag_one_products():
    bank = model.Bank()
    model.autocorrelation_update(bank, 5, 100, -7, first=True, lag_one=False)
    assert (bank.r0[5], bank.r1_real[5], bank.r1_imag[5]) == ((10049 + 16) // 32, 0, 0)
    model.autocorrelation_update(bank, 5, -3, 40, first=False, lag_one=True)
    assert bank.r0[5] == 314 + 50
    assert bank.r1_real[5] == math.floor((-300 - 280 + 16) / 32) == -18
    assert bank.r1_imag[5] == math.floor((4000 - 21 + 16) / 32) == 124
    model.autocorrelation_update(bank, 5, 8, 8, first=False, lag_one=False)
    assert bank.r1_real[5] == -18 and bank.r0[5] == 364 + 4
    assert (bank.z_in_phase[5], bank.z_quadrature[5]) == (8, 8)
    assert model.pair_words(1, -1, 2, -3, 4) == (0x00000001FFFF0002, 0xFFFFFFFD00000004)
    with pytest.raises(OverflowError):
        model.pair_words(1 << 32, 0, 0, 0, 0)


# FRAME

def test_header_word_fields():
    word = model.header_word(0x1234, 300, 7, 15, 16, 3, 4, 9, True)
    assert word == (0x1234 << 48 | 255 << 40 | 7 << 32 | 15 << 27 | 16 << 22
                    | 3 << 19 | 4 << 16 | 9 << 12 | 1 << 11)


# END TO END

def test_steered_echo_and_doppler_phase():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=6, gate_shift=17))
    frames = run_ensemble(tracker, 6, doppler=20, **echo(4, 3))
    assert len(frames) == 1
    frame = frames[0]
    header = header_fields(frame[0])
    assert header["best"] == 4 * 1 + 2
    assert (header["column"], header["row"], header["pulses"], header["lag_one"]) == (2, 2, 6, 5)
    assert header["frame"] == 0 and header["zero"] == 0
    for gate in range(1, 7):
        real, imaginary = pair_fields(frame, gate, 6)["r1"]
        assert math.degrees(math.atan2(imaginary, real)) == pytest.approx(20 * 360 / 256, abs=0.5)
    powers = [pair_fields(frame, 3, b)["r0"] for b in range(16)]
    assert powers.index(max(powers)) == 6


@pytest.mark.parametrize("doppler", [-45, 77])
def test_doppler_sign(doppler):
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=3, gate_shift=17))
    frame = run_ensemble(tracker, 3, doppler=doppler, **echo(3, 4))[0]
    real, imaginary = pair_fields(frame, 2, 9)["r1"]
    expected = math.remainder(doppler * 360 / 256, 360)
    assert math.degrees(math.atan2(imaginary, real)) == pytest.approx(expected, abs=0.5)


# ENSEMBLES, LAG ONE AND CONFIGURATION

def test_first_pulse_restarts_accumulation():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=2, gate_shift=17))
    first = run_ensemble(tracker, 2, doppler=10, **echo(3, 3))[0]
    second = run_ensemble(tracker, 2, doppler=10, first_pulse=2, **echo(3, 3))[0]
    fresh = Tracker(taps=TAPS)
    fresh.commit(Config(taps=TAPS, ens_len=2, gate_shift=17))
    alone = run_ensemble(fresh, 2, doppler=10, first_pulse=2, **echo(3, 3))[0]
    assert second[1:] == alone[1:]
    assert header_fields(second[0])["frame"] == 1 and header_fields(alone[0])["frame"] == 0
    assert first[1:] != second[1:]


def test_dropped_trigger_breaks_one_product():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=4, gate_shift=17))
    frames = []
    for p, dropped in enumerate([0, 2, 0, 0]):
        frames += tracker.pulse(stimulus_record(p, 300, 30, seed=3, **echo(2, 2)),
                                dropped=dropped)
        assert tracker.last.lag_one == (p not in (0, 2))
    header = header_fields(frames[0][0])
    assert header["lag_one"] == 2 and header["dropped"] == 2
    assert tracker.status()["DROPPED"] == 2


def test_unreplayed_pulse_counts_nothing_and_breaks_lag_one():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, replay=False, ens_len=2))
    assert tracker.pulse(constant_record(5), replay=False) == []
    assert tracker.pulse(constant_record(5), replay=False) == []
    assert tracker.last is None and tracker.status()["FRAMES"] == 0
    tracker.commit(Config(taps=TAPS, ens_len=2, gate_shift=17))
    assert tracker.pulse(stimulus_record(0, 300, 0, 0, 0, 1), replay=True) == []
    assert tracker.last.first and not tracker.last.lag_one
    frames = tracker.pulse(stimulus_record(1, 300, 0, 0, 0, 1))
    assert header_fields(frames[0][0])["lag_one"] == 1
    with pytest.raises(ValueError):
        tracker.pulse(constant_record(0), replay=False)


def test_commit_applies_at_next_ensemble():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=3, gate_shift=17))
    frames = []
    for p in range(3):
        if p == 1:
            assert tracker.commit(Config(taps=TAPS, ens_len=2, gate_shift=18)) is None
        frames += tracker.pulse(stimulus_record(p, 300, 0, seed=3, **echo(3, 3)))
    assert len(frames) == 1 and header_fields(frames[0][0])["pulses"] == 3
    assert tracker.active.gate_shift == 17
    frames = run_ensemble(tracker, 2, first_pulse=3, **echo(3, 3))
    assert len(frames) == 1 and header_fields(frames[0][0])["pulses"] == 2
    assert tracker.active.gate_shift == 18


@pytest.mark.parametrize("change, reason", [
    ({"ens_len": 0}, "ENS_LEN"), ({"ens_len": 17}, "ENS_LEN"), ({"set_column": 5}, "SET_POS"),
    ({"gate_len": [2] + [64] * 7}, "shorter"), ({"gate_start": [0, 64, 128, 192, 256, 320, 384, 449]}, "beyond"),
    ({"gate_start": [0, 63, 128, 192, 256, 320, 384, 448]}, "before the end"),
])
def test_commit_refusals(change, reason):
    tracker = Tracker(taps=TAPS)
    assert reason in tracker.commit(Config(taps=TAPS, **change))
    assert tracker.staged is None


def test_register_round_trip():
    config = Config(taps=TAPS, search=True, ens_len=11, set_column=1, set_row=4,
                    phase_inc=12345, threshold=0x89ABCDEF, slope_x=[-128, -5, 0, 1, 2, 3, 4, 127],
                    weights=[[q * 16 + j for j in range(16)] for q in range(4)])
    top = config.top_registers()
    assert top[0x00] == 0b011 and top[0x02] == 0x41 and top[0x07] == 0x89AB and top[0x08] == 0x80
    back = Config.from_registers(top, [config.quadrant_registers(q) for q in range(4)], taps=TAPS)
    assert back == config


def test_bank_skip_and_frame_taken():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True))
    assert len(run_ensemble(tracker, 1, **echo(5, 5))) == 1
    assert len(run_ensemble(tracker, 1, first_pulse=1, **echo(5, 5))) == 1
    position = (tracker.set_column, tracker.set_row)
    assert run_ensemble(tracker, 1, first_pulse=2, **echo(5, 5)) == []
    assert (tracker.set_column, tracker.set_row) == position
    assert tracker.status()["SKIPPED"] == 1
    tracker.frame_taken()
    frames = run_ensemble(tracker, 1, first_pulse=3, **echo(5, 5))
    header = header_fields(frames[0][0])
    assert header["skipped"] == 1 and header["frame"] == 2
    frames = tracker.pulse(stimulus_record(4, 300, 0, seed=3, **echo(5, 5)), bank_free=True)
    assert header_fields(frames[0][0])["skipped"] == 0


# BEAM SEARCH

@pytest.mark.parametrize("grid, beam, move", [
    ((2, 4), 8, (1, 2)), ((5, 4), 11, (3, 2)), ((3, 2), 1, (2, 1)),
    ((4, 5), 14, (2, 3)), ((3, 3), 5, (2, 2)), ((5, 5), 15, (3, 3)),
])
def test_search_recenters_towards_edge_beam(grid, beam, move):
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True))
    header = header_fields(run_ensemble(tracker, 1, **echo(*grid))[0][0])
    assert (header["best"], header["below"]) == (beam, 0)
    assert (tracker.set_column, tracker.set_row) == move
    tracker.frame_taken()
    header = header_fields(run_ensemble(tracker, 1, first_pulse=1, **echo(*grid))[0][0])
    assert (header["column"], header["row"]) == move


@pytest.mark.parametrize("start, grid, expected", [
    ((0, 0), (0, 0), (0, 0)), ((4, 4), (7, 7), (4, 4)), ((0, 4), (0, 7), (0, 4)),
])
def test_search_clamps_to_grid(start, grid, expected):
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True, load_set=True,
                          set_column=start[0], set_row=start[1]))
    header = header_fields(run_ensemble(tracker, 1, **echo(*grid))[0][0])
    assert (header["column"], header["row"]) == start
    assert header["best"] == 4 * (grid[1] - start[1]) + grid[0] - start[0]
    assert (tracker.set_column, tracker.set_row) == expected
    assert model.search_move(4, 0, 3, True, 2) == (4, 0, 2)
    assert model.search_move(0, 4, 12, True, 2) == (0, 4, 2)


def test_search_tie_takes_lowest_beam():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=1, search=True, phase_inc=0, score_mask=0x3C,
                          gate_shift=20))
    frame = tracker.pulse(constant_record(100))[0]
    scores = [sum(pair_fields(frame, g, b)["r0"] for g in range(2, 6)) for b in range(16)]
    assert len(set(scores)) == 1 and scores[0] > 0
    assert header_fields(frame[0])["best"] == 0
    assert (tracker.set_column, tracker.set_row) == (1, 1)


def test_search_sweeps_tiles_below_threshold():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True, threshold=1 << 31))
    visited = []
    for p in range(6):
        frames = run_ensemble(tracker, 1, first_pulse=p, **echo(3, 3))
        tracker.frame_taken()
        assert header_fields(frames[0][0])["below"] == 1
        visited.append((tracker.set_column, tracker.set_row))
        assert tracker.status()["SEARCH"] >> 12 == 1
    assert visited == [(0, 0), (4, 0), (0, 4), (4, 4), (0, 0), (4, 0)]
    tracker.reset_core()
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True, threshold=1 << 31))
    run_ensemble(tracker, 1, **echo(3, 3))
    assert (tracker.set_column, tracker.set_row) == (0, 0)


def test_search_threshold_is_inclusive():
    probe = Tracker(taps=TAPS)
    probe.commit(Config(taps=TAPS, ens_len=1, gate_shift=17))
    run_ensemble(probe, 1, **echo(5, 5))
    best_score = max(probe.scores)
    for threshold, below in [(best_score, 0), (best_score + 1, 1)]:
        tracker = Tracker(taps=TAPS)
        tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True,
                              threshold=threshold))
        header = header_fields(run_ensemble(tracker, 1, **echo(5, 5))[0][0])
        assert header["below"] == below
        assert (tracker.set_column, tracker.set_row) == ((3, 3) if not below else (0, 0))


def test_search_score_uses_masked_gates():
    near = stimulus_record(0, 300, 0, seed=3, **echo(2, 2))
    far = stimulus_record(0, 300, 0, seed=3, **echo(5, 5))
    record = np.concatenate([near[:, :, :256], far[:, :, 256:]], axis=2)
    for mask, best in [(0x0F, 0), (0xF0, 15), (0x06, 0), (0x60, 15)]:
        tracker = Tracker(taps=TAPS)
        tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True, score_mask=mask))
        assert header_fields(tracker.pulse(record)[0][0])["best"] == best


def test_search_off_and_load_set():
    tracker = Tracker(taps=TAPS)
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17))
    run_ensemble(tracker, 1, **echo(2, 2))
    assert (tracker.set_column, tracker.set_row) == (2, 2)
    tracker.frame_taken()

    tracker.commit(Config(taps=TAPS, ens_len=2, gate_shift=17, search=True))
    run_ensemble(tracker, 2, first_pulse=1, **echo(2, 2))
    assert (tracker.set_column, tracker.set_row) == (1, 1)
    tracker.frame_taken()
    tracker.commit(Config(taps=TAPS, ens_len=1, gate_shift=17, search=True, load_set=True,
                          set_column=4, set_row=0))
    header = header_fields(run_ensemble(tracker, 1, first_pulse=3, **echo(5, 1))[0][0])
    assert (header["column"], header["row"], header["best"]) == (4, 0, 5)
    assert tracker.status()["SEARCH"] == 0x504


# PASS-THROUGH

def test_pass_through_three_cycles():
    rng = np.random.default_rng(7)
    valid = rng.integers(0, 2, 200).tolist()
    data = [int(rng.integers(0, 1 << 62)) << 34 | int(rng.integers(0, 1 << 34)) for _ in range(200)]
    unit = PassThrough()
    outputs = [unit.step(valid[c], data[c]) for c in range(200)]
    for c in range(200):
        expected_valid = valid[c - 3] if c >= 3 else 0
        held = [data[k] for k in range(c - 2) if valid[k]]
        assert outputs[c] == (expected_valid, held[-1] if held else 0)
    unit.reset()
    assert unit.step(0, 0) == (0, 0)
