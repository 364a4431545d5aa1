#!/usr/bin/env python3
import argparse
import json
import math
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels

CONSTRAINTS = levels.REPOSITORY / "constraints"


class TimingError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise TimingError(f"the timer wrote no {path.name}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "check\twns\ttns":
        raise TimingError(f"{path} has no header")
    found = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            raise TimingError(f"unread line in {path.name}: {line[:120]}")
        try:
            wns, tns = float(fields[1]), float(fields[2])
        except ValueError:
            raise TimingError(f"unread line in {path.name}: {line[:120]}")
        if not math.isfinite(wns):
            raise TimingError(f"no {fields[0]} path is timed")
        found[fields[0]] = {"wns": wns, "tns": tns}
    if set(found) != {"setup", "hold"}:
        raise TimingError(f"{path.name} lacks {', '.join(sorted({'setup', 'hold'} - set(found)))}")
    return found


def run(top, mode, corner, found, sdc_folder, out, timeout):
    folder = out / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.tsv"
    summary.unlink(missing_ok=True)
    environment = levels.flat_environment(top, corner, found, sdc_folder / f"{top}.{mode}.sdc")
    environment["TIMING_SUMMARY"] = str(summary)
    log = levels.run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                           str(levels.SCRIPTS / "flat_timing.tcl")], folder / "sta.log", environment, timeout)
    if "TIMING done" not in log:
        raise TimingError(f"the timer stopped early, see {folder / 'sta.log'}")
    missing = levels.unannotated(log)
    if missing:
        raise TimingError(f"{missing} drivers have no parasitics in {mode} at {corner}, see {folder / 'sta.log'}")
    return read_summary(summary)


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition copy.")
    parser.add_argument("--top", default="rxbf", choices=["rxbf", "rxbf_quad"])
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="a sign-off run's folder or the flow's results folder of each level")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(levels.CORNERS))
    parser.add_argument("--sdc-folder", type=Path, default=CONSTRAINTS, help="holds TOP.MODE.sdc for each mode")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", type=Path, default=levels.REPOSITORY / "build" / "checks" / "flat")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        sources = dict(item.split("=", 1) for item in args.source)
        designs = [args.top] + ([levels.PARTITIONS[args.top][0]] if args.top in levels.PARTITIONS else [])
        found = {}
        for design in designs:
            if design not in sources:
                raise levels.LevelError(f"no --source for {design}")
            found[design] = levels.resolve(design, sources[design], args.out / "levels")
            print(f"level {found[design].describe()}")
            for note in found[design].notes:
                print(f"note: {note}")
        untreed = [level.design for level in found.values() if not level.tree]
        if untreed:
            print(f"note: clocks are ideal, since {', '.join(untreed)} has no clock tree yet")
        runs = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {key: pool.submit(run, args.top, *key, found, args.sdc_folder, args.out / args.top,
                                      args.timeout) for key in runs}
            results = {key: future.result() for key, future in futures.items()}
    except (levels.LevelError, TimingError) as error:
        print(f"FAIL flat timing of {args.top}: {error}")
        return 1

    failed = False
    print(f"{'mode':<6} {'corner':<6} {'RC':<4} {'check':<6} {'WNS (ns)':>9} {'TNS (ns)':>10}")
    rows = []
    for (mode, corner), result in results.items():
        for check in ("setup", "hold"):
            figures = result[check]
            failed |= figures["wns"] < 0
            rows.append({"mode": mode, "corner": corner, "check": check, **figures})
            print(f"{mode:<6} {corner:<6} {levels.CORNERS[corner]['rc']:<4} {check:<6} {figures['wns']:>9.3f} "
                  f"{figures['tns']:>10.3f}")
    summary = {"top": args.top, "levels": {level.design: {"stage": level.stage, "source": level.source,
                                                          "wires": level.wires, "written": level.written}
                                           for level in found.values()},
               "results": rows}
    (args.out / args.top / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"{'FAIL' if failed else 'PASS'} flat timing of {args.top}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
