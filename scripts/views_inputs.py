#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


class InputError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check(report_path, design, files, partition_report=None, only=None):
    """Each file is the one that the sign-off run in report_path read, and so is the partition's report.

    The run is a whole run that passed or, with only, a run of that check alone in which it passed."""
    if not report_path.is_file():
        raise InputError(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{report_path} is not JSON: {error}")
    if report.get("top") != design:
        raise InputError(f"{report_path} is a run of {report.get('top')}, not {design}")
    if report.get("early"):
        raise InputError(f"{report_path} is an early run")
    checks = report.get("checks", {})
    if only is None:
        if report.get("not_run"):
            raise InputError(f"{report_path} is not a whole run")
        failed = sorted(name for name, check in checks.items() if check.get("status") not in ("pass", "n/a"))
        if report.get("verdict") != "PASS":
            raise InputError(f"{report_path} ends in {report.get('verdict')}, not PASS"
                             + (f" (failed: {', '.join(failed)})" if failed else ""))
    else:
        if only not in checks:
            raise InputError(f"{report_path} did not run {only}")
        if checks[only].get("status") != "pass":
            raise InputError(f"{only} did not pass in {report_path}: {checks[only].get('status')}")
    inputs = report.get("inputs", {})
    for path in files:
        key = path.as_posix()
        if key not in inputs:
            raise InputError(f"{report_path} did not read {key}")
        if not path.is_file():
            raise InputError(f"missing file {key}")
        if digest(path) != inputs[key]:
            raise InputError(f"{key} has changed since the sign-off run in {report_path.parent}")
    if partition_report is not None:
        if not partition_report.is_file():
            raise InputError(f"no sign-off report {partition_report}")
        read = [path for path in inputs if path.endswith("report.json")]
        if digest(partition_report) not in [inputs[path] for path in read]:
            raise InputError(f"{report_path} passed on another partition run than {partition_report} "
                             f"(it read {', '.join(read) or 'none'})")
        return len(files) + 1
    return len(files)


def main():
    parser = argparse.ArgumentParser(description="The views' inputs are the ones that sign-off passed.")
    parser.add_argument("--report", type=Path, required=True, help="report.json of a sign-off run")
    parser.add_argument("--only", metavar="CHECK", help="the run was of this check alone, which must have passed; "
                        "without it the run must be whole and pass")
    parser.add_argument("--design", required=True)
    parser.add_argument("--file", type=Path, action="append", default=[],
                        help="an input of that run, by its path from the project's root")
    parser.add_argument("--partition-report", type=Path, help="the partition's run, which the top's run must have read")
    parser.add_argument("--database", type=Path, nargs=2, action="append", default=[], metavar=("ODB", "DEF"),
                        help="a database that must be no newer than the DEF that sign-off read")
    args = parser.parse_args()

    try:
        count = check(args.report, args.design, args.file + [layout for _, layout in args.database],
                      args.partition_report, args.only)
        for database, layout in args.database:
            if not database.is_file():
                raise InputError(f"missing file {database}")
            if database.stat().st_mtime > layout.stat().st_mtime + 60:
                raise InputError(f"{database} is newer than {layout}, which sign-off read")
    except InputError as error:
        print(f"FAIL views' inputs of {args.design}: {error}")
        return 1
    print(f"PASS views' inputs of {args.design}: {count} of its inputs as signed off in {args.report.parent}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
