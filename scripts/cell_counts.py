import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def counts(text, top):
    start = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b", text)
    end = text.index("endmodule", start.end())
    cells = collections.Counter(match.group(1) for match in INSTANCE.finditer(text, start.end(), end)
                                if match.group(1) not in KEYWORDS)
    buffers = sum(count for cell, count in cells.items() if re.match(r"sg13g2_buf_\d+$", cell))
    ties = sum(count for cell, count in cells.items() if cell in ("sg13g2_tiehi", "sg13g2_tielo"))
    registers = sum(count for cell, count in cells.items() if re.match(r"sg13g2_s?df", cell))
    macros = sum(count for cell, count in cells.items() if not cell.startswith("sg13g2_"))
    total = sum(cells.values())
    return {"cells": total, "logic_cells": total - buffers - ties, "buffers": buffers, "ties": ties,
            "registers": registers, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist's top module.")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    with open(args.netlist) as netlist:
        figures = counts(netlist.read(), args.top)
    for name, value in figures.items():
        print(f"{name} {value}")


if __name__ == "__main__":
    main()
