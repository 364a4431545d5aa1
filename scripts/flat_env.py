#!/usr/bin/env python3
import argparse
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels


def main():
    parser = argparse.ArgumentParser(description="Shell exports that scripts/flat_load.tcl and scripts/level_load.tcl read, for one corner.")
    parser.add_argument("--top", default="rxbf", choices=["rxbf", "rxbf_quad"])
    parser.add_argument("--corner", required=True, choices=sorted(levels.CORNERS))
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="a sign-off run's folder or the flow's results folder of each level")
    parser.add_argument("--work", type=Path, required=True, help="folder for renamed netlists and SPEF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        sources = dict(item.split("=", 1) for item in args.source)
        designs = [args.top] + ([levels.PARTITIONS[args.top][0]] if args.top in levels.PARTITIONS else [])
        found = {}
        for design in designs:
            if design not in sources:
                raise levels.LevelError(f"no --source for {design}")
            found[design] = levels.resolve(design, sources[design], args.work)
        if not args.sdc.is_file():
            raise levels.LevelError(f"missing file {args.sdc}")
        environment = levels.flat_environment(args.top, args.corner, found, args.sdc)
        environment.update(levels.level_environment(args.top, args.corner, found[args.top], args.sdc))
    except (levels.LevelError, ValueError) as error:
        print(f"FAIL flat load of {args.top} at {args.corner}: {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(f"export {name}={shlex.quote(value)}\n" for name, value in environment.items()))
    for level in found.values():
        print(f"level {level.describe()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
