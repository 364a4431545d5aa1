#!/usr/bin/env python3
"""Copy the released testbench and apply the bench patches to the copy."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("patches", type=pathlib.Path, nargs="*")
    args = parser.parse_args()

    out = ROOT / args.out
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(ROOT / "tb", out / "tb")
    # The bench reads its expected results from tests/cases beside its own folder.
    shutil.copytree(ROOT / "tests" / "cases", out / "tests" / "cases")

    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"bench_sources: {patch} does not apply")


if __name__ == "__main__":
    main()
