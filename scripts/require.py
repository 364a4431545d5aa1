import argparse
import importlib
import re
import sys
from pathlib import Path


def listed_packages(requirements):
    names = []
    for line in requirements.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"[A-Za-z0-9][A-Za-z0-9._-]*", line)
        if not match:
            raise ValueError(f"unparsed line '{line}'")
        names.append(match.group(0))
    return names


def main():
    parser = argparse.ArgumentParser(description="Check that every package of a requirements file imports.")
    parser.add_argument("requirements", nargs="?", type=Path,
                        default=Path(__file__).resolve().parent.parent / "requirements.txt")
    args = parser.parse_args()

    try:
        names = listed_packages(args.requirements)
    except (OSError, ValueError) as error:
        print(f"cannot read {args.requirements}: {error}")
        return 1
    if not names:
        print(f"no packages listed in {args.requirements}")
        return 1

    # Each package is imported under its own name, lower case and with underscores for dashes.
    failed = 0
    for name in names:
        module = re.sub(r"[-.]", "_", name.lower())
        try:
            importlib.import_module(module)
        except ModuleNotFoundError as error:
            if error.name == module:
                print(f"missing Python package: {name} (pip install -r {args.requirements.name})")
            else:
                print(f"Python package {name} does not import: {error}")
            failed += 1
        except Exception as error:
            print(f"Python package {name} does not import: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
