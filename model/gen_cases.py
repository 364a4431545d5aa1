import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from rxbf_model import Config, Tracker, constant_record, stimulus_record

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

# SCENARIO TABLE
# The bench holds the same values in the table at the top of tb/rxbf_tb.sv.

STIMULI = [
    dict(amplitude=900, doppler=24, gx=5, gy=-16, seed=5),       # 0 near, echo from grid (3, 5)
    dict(amplitude=1500, doppler=-16, gx=-27, gy=-5, seed=11),   # 1 corner, echo from grid (6, 4)
    dict(amplitude=300, doppler=40, gx=-5, gy=5, seed=3),        # 2 faint
    dict(constant=2047),                                         # 3 full scale high
    dict(constant=-2048),                                        # 4 full scale low
    dict(amplitude=1800, doppler=9, gx=16, gy=16, seed=17),      # 5 tracked, echo from grid (2, 2)
    dict(constant=0),                                            # 6 silence
]

SLOPES = [
    None,                                                        # 0 default table
    ([-33, -24, -14, -5, 5, 14, 24, 33],
     [-29, -21, -12, -4, 4, 12, 21, 29]),                        # 1 narrower grid, 15 and 13 degrees
    ([-54, -39, -23, -8, 8, 23, 39, 54],
     [-54, -39, -23, -8, 8, 23, 39, 54]),                        # 2 the 25 degree grid, clamps at 6 taps
    ([33, 24, 14, 5, -5, -14, -24, -33],
     [29, 21, 12, 4, -4, -12, -21, -29]),                        # 3 narrower grid, mirrored
]

# Only the ring run steers outside the window.
CLAMPING_RUNS = {"ring"}

GATE_TABLES = [
    ([64 * g for g in range(8)], [64] * 8),                      # 0 reset values
    ([100 + 4 * g for g in range(8)], [4] * 8),                  # 1 contiguous 4-row gates
    ([3, 10, 50, 114, 214, 230, 300, 440],
     [4, 40, 64, 100, 8, 60, 128, 50]),                          # 2 mixed lengths
    ([480 + 4 * g for g in range(8)], [4] * 8),                  # 3 4-row gates ending at row 512
    ([5, 45, 105, 170, 270, 280, 340, 470],
     [40, 60, 64, 100, 8, 60, 128, 42]),                         # 4 mixed lengths ending at row 512
]


def weight_table(index):
    if index == 0:
        return [[255] * 16 for _ in range(4)]
    if index == 1:
        return [[(37 * j + 101 * q + 13) & 255 for j in range(16)] for q in range(4)]
    if index == 3:
        return [[40] * 16 for _ in range(4)]
    return [[(64 * q + 16 * j + 15) & 255 for j in range(16)] for q in range(4)]


# ctrl, ens_len, set column, set row, phase_inc, gate_shift, score_mask,
# threshold, slopes, gates, weights
CONFIGS = [
    (0b101, 4, 2, 2, 16384, 17, 0xFF, 0, 0, 0, 1),               # 0 workload, first ensemble
    (0b101, 4, 4, 3, 16384, 18, 0x3C, 0, 0, 4, 2),               # 1 workload, corner set
    (0b100, 4, 4, 3, 16384, 18, 0x3C, 0, 0, 4, 2),               # 2 workload, replay off
    (0b101, 1, 2, 2, 16384, 15, 0xFF, 0, 0, 0, 0),               # 3 single pulse, saturating
    (0b101, 1, 1, 3, 12000, 18, 0xF0, 0, 3, 2, 1),               # 4 single pulse, second set
    (0b101, 2, 2, 2, 16384, 15, 0xFF, 0, 0, 0, 1),               # 5 pairs, saturating
    (0b101, 2, 4, 0, 20000, 16, 0x0F, 0, 2, 2, 2),               # 6 pairs, second set, clamping
    (0b101, 4, 3, 1, 16384, 17, 0xFF, 0, 0, 2, 1),               # 7 early triggers
    (0b111, 1, 4, 0, 16384, 18, 0xFF, 0xFFFFFFFF, 0, 0, 0),      # 8 search, sweeping
    (0b011, 1, 0, 0, 16384, 18, 0xFF, 1000, 0, 0, 0),            # 9 search, tracking
    (0b101, 2, 2, 2, 0, 19, 0xFF, 0, 0, 2, 0),                   # 10 full scale, long gates saturate
    (0b101, 2, 4, 3, 16384, 10, 0xFF, 0, 1, 1, 1),               # 11 4-row gates
    (0b101, 4, 1, 2, 8192, 18, 0xFF, 0, 0, 3, 2),                # 12 first beat
    (0b101, 1, 3, 2, 14000, 17, 0xFF, 0, 0, 0, 2),               # 13 single pulse, abandoned
    (0b101, 2, 2, 2, 14000, 0, 0xFF, 0, 0, 2, 0),                # 14 silence, every bit of the gate sums
    (0b111, 1, 1, 3, 16384, 18, 0xFF, 0xFFFFFFFF, 0, 0, 0),      # 15 search, set loaded at (1, 3)
    (0b101, 1, 3, 4, 16384, 17, 0xFF, 0, 0, 0, 1),               # 16 far tap of the last pair
    (0b101, 16, 2, 2, 16384, 0, 0xFF, 0, 0, 0, 0),               # 17 sixteen pulses, every result saturates
    (0b101, 1, 3, 1, 16384, 17, 0xFF, 0, 0, 2, 1),               # 18 single pulse, one result saturates
    (0b101, 2, 2, 2, 16384, 0, 0xFF, 0, 0, 0, 1),                # 19 pairs, every result saturates
    (0b001, 1, 2, 2, 5000, 13, 0xFF, 0, 0, 0, 3),                # 20 single pulse, weights of 40
]

# PARTS OF THE RUN meet
# The first two parts run on without a reset, as do the last two; the others follow a reset
# of every domain.

COMMIT_ORDER = [
    ("commit", 13), ("pulse", 0, 0, 0), ("commit", 3), ("commit", 4), ("pulse", 1, 1, 0),
    ("commit", 13), ("pulse", 0, 2, 0),
]

# The commit of configuration 13 is withdrawn by the commit of 8, which is still open at
# the trigger of pulse 1.
COMMIT_START = [
    ("commit", 3), ("pulse", 0, 0, 0), ("pulse", 0, 1, 0), ("commit", 8), ("pulse", 5, 2, 0),
    ("commit", 15), ("pulse", 5, 3, 0), ("commit", 2), ("pulse_replay_off", 1, 4),
    ("commit", 3), ("pulse", 0, 5, 0),
]

STATUS_READ = [
    ("commit", 3), ("pulse", 0, 0, 100),
]

BANK_FREE = [
    ("commit", 3), ("pulse", 0, 0, 0), ("pulse", 2, 1, 0), ("pulse", 1, 2, 0),
    ("pulse_skipped", 0, 3),
]

RESET_OVERLAP = [
    ("commit", 3), ("pulse", 0, 0, 0), ("pulse", 2, 1, 0), ("reset_core",),
]

# The commit that the core reset abandons is left out, and the pulse after that release is
# cut by the next reset.
RESET_COMMIT = [
    ("commit", 3), ("pulse", 0, 0, 0), ("reset_core",), ("reset_core",), ("commit", 3),
    ("pulse", 1, 2, 0),
]

# Each run is a list of steps: ("commit", config), ("pulse", stimulus, p, dropped),
# ("pulse_skipped", stimulus, p), ("pulse_replay_off", stimulus, p), ("reset_core",),
# ("expect",) to keep the frames of the pulses before it.
RUNS = {
    "workload": [
        ("commit", 0), ("pulse", 0, 0, 0), ("pulse", 0, 1, 0), ("commit", 1),
        ("pulse", 0, 2, 0), ("pulse", 0, 3, 0),
        ("pulse", 1, 4, 0), ("pulse", 1, 5, 0), ("commit", 2), ("pulse", 1, 6, 0),
        ("pulse", 1, 7, 0), ("pulse_replay_off", 1, 8),
    ],
    "reset_core": [
        ("commit", 3), ("pulse", 0, 0, 0), ("pulse", 2, 1, 0, "lost"),
        ("reset_core",), ("commit", 3), ("pulse", 1, 3, 0),
    ],
    "reset_sys": [
        ("commit", 3), ("pulse", 0, 0, 0), ("pulse", 2, 1, 0), ("pulse", 1, 2, 0),
    ],
    "reset_cfg": [
        ("commit", 3), ("pulse", 0, 0, 0), ("commit", 4), ("pulse", 2, 1, 0),
        ("pulse", 1, 2, 0), ("commit", 3), ("pulse", 0, 3, 0),
    ],
    "ring": [
        ("commit", 5), ("pulse", 0, 0, 0), ("commit", 6), ("pulse", 0, 1, 0),
        ("pulse", 1, 2, 0), ("pulse", 1, 3, 0),
    ],
    "backpressure": [
        ("commit", 3), ("pulse", 0, 0, 0), ("pulse", 2, 1, 0), ("commit", 5),
        ("pulse_skipped", 1, 2), ("pulse", 1, 3, 0), ("pulse", 0, 4, 0), ("pulse", 0, 5, 0),
    ],
    "early_trigger": [
        ("commit", 7), ("pulse", 1, 0, 1), ("pulse", 1, 1, 0), ("pulse", 1, 2, 2),
        ("pulse", 1, 3, 0),
    ],
    "search": [
        ("commit", 8), ("pulse", 5, 0, 0), ("pulse", 5, 1, 0), ("pulse", 5, 2, 0),
        ("pulse", 5, 3, 0), ("commit", 9), ("pulse", 5, 4, 0), ("pulse", 5, 5, 0),
    ],
    "fullscale": [
        ("commit", 10), ("pulse", 3, 0, 0), ("pulse", 4, 1, 0),
        ("commit", 14), ("pulse", 6, 2, 200), ("pulse", 6, 3, 100),
    ],
    "gates4": [
        ("commit", 11), ("pulse", 1, 0, 0), ("pulse", 0, 1, 0), ("commit", 16),
        ("pulse", 0, 2, 0),
    ],
    "idle": [],
    "first_beat": [
        ("commit", 12), ("pulse", 0, 0, 0), ("pulse", 0, 1, 0), ("pulse", 0, 2, 0),
        ("pulse", 0, 3, 0),
    ],
    "saturation": (
        [("commit", 17)] + [("pulse", 1, p, 0) for p in range(16)]
        + [("commit", 18), ("pulse", 1, 1, 0), ("commit", 19), ("pulse_skipped", 0, 2),
           ("commit", 18), ("pulse", 0, 3, 0), ("pulse", 2, 4, 0)]),
    "saturation_reset": [
        ("commit", 5), ("pulse", 1, 0, 0), ("pulse", 0, 1, 0), ("pulse", 1, 2, 0),
        ("reset_core",), ("commit", 5), ("pulse", 2, 3, 0), ("pulse", 1, 4, 0),
    ],
    # The first pulse runs with the reset values, so it ends no ensemble.
    "ring_done_set": [
        ("pulse", 0, 0, 0), ("reset_core",), ("commit", 3), ("pulse", 0, 0, 0),
    ],
    "result_core_reset": [("commit", 3), ("pulse", 0, 0, 0, "lost"), ("reset_core",)],
    # Six commits of configuration 20 are abandoned by short core resets, so each pulse after
    # one runs the reset values and ends no ensemble; the last commit completes.
    "commit_core_reset": (
        [step for p in range(6) for step in (("reset_core",), ("pulse", 0, p, 0))]
        + [("reset_core",), ("commit", 20), ("pulse", 0, 6, 0)]),
    "meet": (COMMIT_ORDER + COMMIT_START + [("reset_core",)] + STATUS_READ + [("reset_core",)]
             + BANK_FREE + [("reset_core",)] + RESET_OVERLAP + RESET_COMMIT),
}


# MODEL RUN

def make_config(index, taps):
    (ctrl, ens_len, column, row, phase_inc, gate_shift, score_mask, threshold,
     slopes, gates, weights) = CONFIGS[index]
    config = Config(taps=taps, replay=bool(ctrl & 1), search=bool(ctrl & 2),
                    load_set=bool(ctrl & 4), ens_len=ens_len, set_column=column,
                    set_row=row, phase_inc=phase_inc, gate_shift=gate_shift,
                    score_mask=score_mask, threshold=threshold,
                    gate_start=list(GATE_TABLES[gates][0]),
                    gate_len=list(GATE_TABLES[gates][1]), weights=weight_table(weights))
    if SLOPES[slopes] is not None:
        config.slope_x, config.slope_y = (list(axis) for axis in SLOPES[slopes])
    return config


def make_record(index, pulse):
    stimulus = STIMULI[index]
    if "constant" in stimulus:
        return constant_record(stimulus["constant"])
    return stimulus_record(pulse, **stimulus)


def run(name):
    tracker = Tracker()
    frames = []
    for step in RUNS[name]:
        kind = step[0]
        if kind == "commit":
            reason = tracker.commit(make_config(step[1], tracker.taps))
            assert reason is None, f"{name}: commit of configuration {step[1]} refused: {reason}"
        elif kind == "reset_core":
            tracker.reset_core()
        elif kind == "pulse_replay_off":
            assert tracker.pulse(make_record(step[1], step[2]), replay=False) == []
        else:
            record = make_record(step[1], step[2])
            skipped = kind == "pulse_skipped"
            dropped = 0 if skipped else step[3]
            produced = tracker.pulse(record, dropped=dropped, bank_free=not skipped,
                                     replay=True)
            lost = len(step) > 4 and step[4] == "lost"
            if not lost:
                frames += produced
    status = tracker.status()
    clamping = any(status["CLAMPS"])
    assert clamping == (name in CLAMPING_RUNS), f"{name}: CLAMPS {status['CLAMPS']}"
    return frames, status


# FILES

def write_hex(path, title, values, digits):
    lines = [f"// Generated by model/gen_cases.py from model/rxbf_model.py: {title}"]
    lines += [f"{value & ((1 << (4 * digits)) - 1):0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def describe(name, frames):
    for frame in frames:
        header = frame[0]
        print(f"{name:14s} frame {header >> 48 & 0xFFFF:3d} skipped {header >> 40 & 0xFF} "
              f"dropped {header >> 32 & 0xFF} lag-one {header >> 27 & 0x1F} "
              f"pulses {header >> 22 & 0x1F} set ({header >> 19 & 7}, {header >> 16 & 7}) "
              f"best {header >> 12 & 0xF} below {header >> 11 & 1} saturated {header & 0x7FF}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=CASES)
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    arguments.output.mkdir(parents=True, exist_ok=True)

    for name in RUNS:
        frames, status = run(name)
        words = [word for frame in frames for word in frame]
        write_hex(arguments.output / f"{name}_frames.hex",
                  f"expected result frames of +test={name}", words, 16)
        status_words = [status["DROPPED"], status["SKIPPED"], status["FRAMES"],
                        status["SEARCH"]] + status["CLAMPS"]
        write_hex(arguments.output / f"{name}_status.hex",
                  f"expected DROPPED, SKIPPED, FRAMES, SEARCH and CLAMPS of +test={name}",
                  status_words, 4)
        if not arguments.quiet:
            describe(name, frames)


if __name__ == "__main__":
    main()
