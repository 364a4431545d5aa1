#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import model_check


def group(port, direction):
    """The port's first word and direction, such as smp in or raw out."""
    return f"{port.split('_')[0]} {direction[:-3]}"


def compare(label, committed, view, directions, tolerance):
    """Rows of (group, check, difference) and the failures of one mode and corner.

    An input must time as under the committed SDC. An output may time worse, by the credit for the
    common clock path that a number can't hold, but never better.
    """
    rows, failures = [], []
    if set(committed) != set(view):
        missing = sorted({port for port, _ in set(committed) ^ set(view)})
        raise model_check.CheckError(f"{label}: the tables differ in ports {', '.join(missing[:5])}")
    for (port, check), ours in sorted(view.items()):
        theirs = committed[(port, check)]
        if (ours is None) != (theirs is None):
            failures.append(f"{label} {port} {check}: a path under {'the view' if ours else 'the committed SDC'} only")
            continue
        if ours is None:
            continue
        difference = ours["slack"] - theirs["slack"]
        rows.append((group(port, directions[port]), check, difference))
        if directions[port] == "input" and abs(difference) > tolerance:
            failures.append(f"{label} {port} {check}: slack {ours['slack']:.4f} ns under the view, "
                            f"{theirs['slack']:.4f} ns under the committed SDC")
        elif directions[port] == "output" and difference > tolerance:
            failures.append(f"{label} {port} {check}: slack {ours['slack']:.4f} ns under the view, better than "
                            f"{theirs['slack']:.4f} ns under the committed SDC")
    return rows, failures


def directions_of(table):
    """Output paths end at the port itself, input paths inside the level."""
    return {port: "output" if row["endpoint"] == port else "input" for (port, _), row in table.items() if row}


def main():
    parser = argparse.ArgumentParser(description="Port paths of a level under its SDC views against the committed SDC.")
    parser.add_argument("--pair", action="append", default=[], required=True, metavar="LABEL=COMMITTED,VIEW",
                        help="port paths of one mode and corner under the committed SDC and under the view")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()

    rows, failures = [], []
    try:
        for item in args.pair:
            label, _, tables = item.partition("=")
            committed, _, view = tables.partition(",")
            if not view:
                raise model_check.CheckError(f"--pair {item} names no view table")
            committed_rows = model_check.read_paths(Path(committed))
            view_rows = model_check.read_paths(Path(view))
            pair_rows, pair_failures = compare(label, committed_rows, view_rows, directions_of(committed_rows),
                                               args.tolerance_ps / 1000)
            rows += [(label, *row) for row in pair_rows]
            failures += pair_failures
    except model_check.CheckError as error:
        print(f"FAIL SDC views against the committed SDC: {error}")
        return 1

    print(f"{'mode/corner':<12} {'group':<10} {'check':<6} {'paths':>5} {'least (ps)':>11} {'most (ps)':>10}")
    for key in sorted({row[:3] for row in rows}):
        values = [row[3] * 1000 for row in rows if row[:3] == key]
        print(f"{key[0]:<12} {key[1]:<10} {key[2]:<6} {len(values):>5} {min(values):>+11.1f} {max(values):>+10.1f}")
    for failure in failures:
        print(f"differs: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} SDC views against the committed SDC: {len(rows)} paths, {len(failures)} beyond "
          f"{args.tolerance_ps:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
