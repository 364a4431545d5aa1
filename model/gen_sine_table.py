import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from stimulus import write_sine_hex

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path,
                        default=REPOSITORY / "tests" / "cases" / "sine256.hex")
    arguments = parser.parse_args()
    write_sine_hex(arguments.output)


if __name__ == "__main__":
    main()
