import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from geometry import (DEFAULT_EDGE_DEGREES, DEFAULT_SLOPES, GRID, SET_POSITIONS,
                      exact_delay, quadrant_offsets, rounded_delay, set_delays,
                      split_delays)

TAPS_RANGE = range(6, 11)


def grid_sines(edge_degrees):
    return [math.sin(math.radians(edge_degrees)) * (2 * i - 7) / 7 for i in range(GRID)]


def grid_slopes(edge_degrees):
    slopes = []
    for sine in grid_sines(edge_degrees):
        magnitude = math.floor(abs(128 * sine) + 0.5)
        slopes.append(magnitude if sine >= 0 else -magnitude)
    return slopes


def steering_sweep(slope_x, slope_y, taps):
    """Local delays of every set position and quadrant."""
    largest_local = 0
    largest_whole = 0
    clamps = 0
    failing_cases = 0
    for set_column in range(SET_POSITIONS):
        for set_row in range(SET_POSITIONS):
            delays = set_delays(slope_x, slope_y, set_column, set_row)
            offsets = quadrant_offsets(delays)
            whole, _, clamped, local = split_delays(delays, offsets, taps)
            largest_local = max(largest_local, int(local.max()))
            largest_whole = max(largest_whole, int((local >> 3).max()))
            clamps += int(clamped.sum())
            failing_cases += int(clamped.reshape(4, -1).any(axis=1).sum())
    return {"largest_local": largest_local, "largest_whole": largest_whole,
            "clamps": clamps, "failing_cases": failing_cases}


def widest_edge(taps, step=0.1):
    """Widest grid edge, in steps of 0.1 degree, that no set position clamps."""
    edge = 0.0
    while True:
        trial = round(edge + step, 1)
        slopes = grid_slopes(trial)
        if max(abs(s) for s in slopes) > 127:
            return edge
        if steering_sweep(slopes, slopes, taps)["clamps"]:
            return edge
        edge = trial


def rounding_sweep(slope_x, slope_y, edge_degrees):
    """Delay sets of every grid point and their errors in samples."""
    sines = grid_sines(edge_degrees)
    delay_sets = set()
    quantized_error = 0.0
    unquantized_error = 0.0
    for i in range(GRID):
        for k in range(GRID):
            delays = []
            for column in range(8):
                for row in range(8):
                    exact = exact_delay(slope_x[i], slope_y[k], column, row)
                    eighths = int(rounded_delay(exact))
                    delays.append(eighths)
                    quantized_error = max(quantized_error, abs(eighths / 8 - exact / 128))
                    ideal = sines[i] * (2 * column - 7) + sines[k] * (2 * row - 7)
                    unquantized_error = max(unquantized_error, abs(eighths / 8 - ideal))
            delay_sets.add(tuple(delays))
    return {"distinct_sets": len(delay_sets), "quantized_error": quantized_error,
            "unquantized_error": unquantized_error}


def main():
    print("taps edge slopes largest_local largest_whole clamps widest_edge "
          "distinct quantized_error unquantized_error")
    for taps in TAPS_RANGE:
        slopes = DEFAULT_SLOPES[taps]
        window = steering_sweep(slopes, slopes, taps)
        rounding = rounding_sweep(slopes, slopes, DEFAULT_EDGE_DEGREES[taps])
        failing_at_25 = steering_sweep(grid_slopes(25), grid_slopes(25), taps)["failing_cases"]
        print(taps, DEFAULT_EDGE_DEGREES[taps], list(slopes), window["largest_local"],
              window["largest_whole"], window["clamps"], widest_edge(taps),
              rounding["distinct_sets"], round(rounding["quantized_error"], 4),
              round(rounding["unquantized_error"], 4), "failing_at_25:", failing_at_25)


if __name__ == "__main__":
    main()
