#!/usr/bin/env python3
"""Build the patched sources of an ECO release in a folder of their own."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests", "design.json"]


def copy_sources(out):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(source, target)


def apply_patches(out, patches):
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", str(out), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_sources: {patch} does not apply")


def prefixed(path, prefix):
    return f"{prefix}/{path}" if not path.startswith("/") else path


def write_design(out, prefix, design_out):
    design = json.loads((out / "design.json").read_text())
    design["files"] = [prefixed(name, prefix) for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefixed(name, prefix) for name in bench["files"]]
    bench["data"] = [prefixed(name, prefix) for name in bench["data"]]
    design["model"] = prefixed(design["model"], prefix)
    design_out.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--design", type=pathlib.Path, required=True)
    parser.add_argument("patches", type=pathlib.Path, nargs="*")
    args = parser.parse_args()

    # Paths stay relative to the project's root, where sign-off runs, and build/ may be a link.
    out = ROOT / args.out
    copy_sources(out)
    apply_patches(out, args.patches)

    # Expected frames come from the patched reference model.
    subprocess.run([sys.executable, str(out / "model" / "gen_cases.py"), "--output", str(out / "tests" / "cases"),
                    "--quiet"], check=True)
    write_design(out, args.out.as_posix(), ROOT / args.design)


if __name__ == "__main__":
    main()
