#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty


def expression(function):
    if "'" in function:
        raise ValueError(f"postfix negation is not handled: {function}")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    return re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text.strip())


def edge(condition):
    """Sensitivity and test of an asynchronous clear or preset, such as !RESET_B."""
    condition = condition.strip().strip("()")
    if condition.startswith("!"):
        return f"negedge {condition[1:]}", f"!{condition[1:]}"
    return f"posedge {condition}", condition


def model(cell):
    pins = [pin for pin in cell.pins.values() if pin.direction in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(pin.name for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.direction} wire {pin.name};")

    if cell.flop:
        group = cell.flop_group
        state, inverse = group.args[0], group.args[1] if len(group.args) > 1 else None
        events = [f"posedge {group.attributes['clocked_on'].strip('()')}"]
        branches = []
        for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if attribute in group.attributes:
                event, test = edge(group.attributes[attribute])
                events.append(event)
                branches.append((test, value))
        lines.append(f"  reg {state};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        keyword = "if"
        for test, value in branches:
            lines.append(f"    {keyword} ({test}) {state} <= {value};")
            keyword = "else if"
        assignment = f"{state} <= {expression(group.attributes['next_state'])};"
        lines.append(f"    else {assignment}" if branches else f"    {assignment}")
        lines.append("  end")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
    elif cell.latch:
        group = [group for group in cell.groups if group.kind == "latch"][0]
        state = group.args[0]
        lines.append(f"  reg {state};")
        lines.append("  always @* begin")
        keyword = "if"
        for attribute, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if attribute in group.attributes:
                lines.append(f"    {keyword} ({expression(group.attributes[attribute])}) {state} = {value};")
                keyword = "else if"
        lines.append(f"    {keyword} ({expression(group.attributes['enable'])}) "
                     f"{state} = {expression(group.attributes['data_in'])};")
        lines.append("  end")
        if len(group.args) > 1:
            lines.append(f"  wire {group.args[1]} = ~{state};")
    elif cell.clock_gate:
        clock = cell.clock_pins()[0]
        enables = [pin.name for pin in cell.inputs() if pin.name != clock]
        output = cell.outputs()[0].name
        lines.append("  reg enable_latch;")
        lines.append("  always @* begin")
        lines.append(f"    if (!{clock}) enable_latch = {' | '.join(enables)};")
        lines.append("  end")
        lines.append(f"  assign {output} = {clock} & enable_latch;")

    for pin in cell.outputs():
        if pin.function and not cell.clock_gate:
            lines.append(f"  assign {pin.name} = {expression(pin.function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of Liberty cells.")
    parser.add_argument("--liberty", type=Path, default=liberty.default_stdcell_liberty())
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    root = liberty.parse(args.liberty.read_text())
    cells = liberty.cells_of(args.liberty)
    groups = {group.args[0]: group.groups for library in root.children("library")
              for group in library.children("cell")}
    models = []
    for name in sorted(cells):
        cell = cells[name]
        cell.groups = groups[name]
        models.append(model(cell))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("// Zero-delay models written from the cells' Liberty functions\n"
                           "/* verilator lint_off UNUSEDSIGNAL */\n"
                           + "\n\n".join(models) + "\n")
    print(f"{len(models)} cell models in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
