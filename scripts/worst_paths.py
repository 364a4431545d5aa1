#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, from its timing reports."""
import argparse
import re
import sys
from pathlib import Path

FIELDS = ("Startpoint", "Endpoint", "Path Group", "Path Type")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


class ReportError(Exception):
    pass


def read_paths(path):
    paths = []
    current = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for field in FIELDS:
            if line.startswith(field + ":"):
                current[field] = line.split(":", 1)[1].strip()
        found = SLACK.match(line)
        if found:
            missing = [field for field in FIELDS if field not in current]
            if missing:
                raise ReportError(f"{path}:{number}: a slack without {', '.join(missing)}")
            paths.append(dict(current, slack=float(found.group(1))))
            current = {}
        elif "slack" in line and "(" in line and "data" not in line:
            raise ReportError(f"{path}:{number}: unparsed slack line: {line.strip()}")
    if not paths:
        raise ReportError(f"{path}: no path found")
    return paths


def worst(run, check, count):
    report = "setup.rpt" if check == "setup" else "hold.rpt"
    found = []
    for path in sorted((run / "timing").glob(f"*/*/{report}")):
        mode, corner = path.parent.parent.name, path.parent.name
        for item in read_paths(path):
            item.update(mode=mode, corner=corner)
            found.append(item)
    if not found:
        raise ReportError(f"{run}: no {report} under timing/")
    kept = {}
    for item in sorted(found, key=lambda item: item["slack"]):
        kept.setdefault(item["Endpoint"], item)
    return list(kept.values())[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off run's folder")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        for check in ("setup", "hold"):
            print(f"{check}")
            for item in worst(args.run, check, args.count):
                print(f"  {item['slack']:+.3f}  {item['mode']:<6} {item['corner']:<16} {item['Path Group']:<12} "
                      f"{item['Startpoint']}  ->  {item['Endpoint']}")
    except (ReportError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
