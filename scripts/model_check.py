#!/usr/bin/env python3
import argparse
import math
import re
import shutil
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import levels
import liberty

# PORTS
# Both ends of each bus and its valid, in every port group that the integrator times.
GROUPS = {
    "smp inputs": ["smp_q0_data[0]", "smp_q1_data[47]", "smp_q2_data[23]", "smp_q3_valid"],
    "raw pass-through": ["raw_in_data[0]", "raw_in_data[95]", "raw_in_valid",
                         "raw_out_data[0]", "raw_out_data[95]", "raw_out_valid"],
    "res outputs": ["res_data[0]", "res_data[63]", "res_first", "res_valid", "res_ready"],
    "ring ports": ["ring_in_data[0]", "ring_in_data[7]", "ring_in_valid",
                   "ring_out_data[0]", "ring_out_data[7]", "ring_out_valid"],
}
# Release 1.2's views carry the clock insertion delay in their reset arcs, which
# --reset-inputs checks. The resets are bounded by set_max_delay alone and have
# no hold relation, so neither the model nor flat timing may find an early path.
RESET_GROUP = {"reset inputs": ["rst_core_n", "rst_sys_n", "rst_cfg_n"]}
SETUP_ONLY = set(RESET_GROUP)
CHECKS = ("setup", "hold")
HEADER = "port\tcheck\tslack\tarrival\trequired\tendpoint"

# The arc that the bad case changes: the late clock-to-output arc of res_valid.
BAD_PORT = "res_valid"
BAD_SHIFT_NS = 0.060


class CheckError(Exception):
    pass


def ports_of(model):
    """The model's cell name and its ports, {name: (direction, width or None)}, in the file's order."""
    root = liberty.parse(Path(model).read_text())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{model} holds {len(libraries)} libraries")
    widths = {}
    for group in libraries[0].children("type"):
        try:
            widths[group.args[0]] = abs(int(group.attributes["bit_from"]) - int(group.attributes["bit_to"])) + 1
        except (KeyError, ValueError):
            raise CheckError(f"{model}: bus type {group.args[0]} has no bit range")
    cells = libraries[0].children("cell")
    if len(cells) != 1:
        raise CheckError(f"{model} holds {len(cells)} cells")
    ports = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            ports[group.args[0]] = (group.attributes.get("direction", ""), None)
        elif group.kind == "bus":
            kind = group.attributes.get("bus_type", "")
            if kind not in widths:
                raise CheckError(f"{model}: bus {group.args[0]} has no type")
            ports[group.args[0]] = (group.attributes.get("direction", ""), widths[kind])
    for name, (direction, _) in ports.items():
        if direction not in ("input", "output"):
            raise CheckError(f"{model}: port {name} has direction '{direction}'")
    return cells[0].args[0], ports


def wrapper(cell, ports):
    """A top module with the cell's ports, so that the level's SDC reads as it does on the netlist."""
    lines = [f"module {cell}_model ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append(f"  {cell} u_model ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_paths(path):
    """{(port, check): row} from a table that scripts/port_paths.tcl wrote."""
    if not path.is_file():
        raise CheckError(f"the timer wrote no {path}")
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        raise CheckError(f"{path} has no header")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"unread line in {path}: {line[:120]}")
        port, check, slack, arrival, required, endpoint = fields
        if check == "missing":
            raise CheckError(f"{path}: the design has no port {port}")
        if check not in CHECKS:
            raise CheckError(f"unread line in {path}: {line[:120]}")
        if slack == "none":
            rows[(port, check)] = None
            continue
        try:
            figures = [float(value) for value in (slack, arrival, required)]
        except ValueError:
            raise CheckError(f"unread line in {path}: {line[:120]}")
        if not all(math.isfinite(value) for value in figures):
            raise CheckError(f"{path}: {port} {check} is not timed")
        rows[(port, check)] = dict(zip(("slack", "arrival", "required"), figures), endpoint=endpoint)
    return rows


def port_groups(resets):
    return {**GROUPS, **RESET_GROUP} if resets else GROUPS


def port_names(groups):
    return [port for ports in groups.values() for port in ports]


def time_model(model, corner, sdc, out, timeout, groups):
    cell, ports = ports_of(model)
    folder = out / corner
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "model.v"
    netlist.write_text(wrapper(cell, ports))
    table = folder / "model.tsv"
    table.unlink(missing_ok=True)
    environment = {
        "MODEL_LIBERTY": " ".join(str(path) for path in levels.liberty(corner, []) + [Path(model)]),
        "MODEL_WRAPPER": str(netlist),
        "MODEL_TOP": f"{cell}_model",
        "MODEL_SDC": str(sdc),
        "PORT_NAMES": " ".join(port_names(groups)),
        "PORT_PATHS": str(table),
    }
    log = levels.run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                           str(levels.SCRIPTS / "model_paths.tcl")], folder / "model.log", environment, timeout)
    if "PATHS done" not in log:
        raise CheckError(f"the timer stopped early, see {folder / 'model.log'}")
    return read_paths(table)


def time_flat(corner, found, sdc, out, timeout, groups):
    folder = out / corner
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "flat.tsv"
    table.unlink(missing_ok=True)
    environment = levels.flat_environment("rxbf", corner, found, sdc)
    environment.update({"PORT_NAMES": " ".join(port_names(groups)), "PORT_PATHS": str(table)})
    log = levels.run_tool(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit",
                           str(levels.SCRIPTS / "flat_paths.tcl")], folder / "flat.log", environment, timeout)
    if "PATHS done" not in log:
        raise CheckError(f"the timer stopped early, see {folder / 'flat.log'}")
    missing = levels.unannotated(log)
    if missing:
        raise CheckError(f"{missing} drivers have no parasitics at {corner}, see {folder / 'flat.log'}")
    return read_paths(table)


def compare(corner, model, flat, tolerance, groups):
    """One row for each port and check, and the rows that differ by more than the tolerance (ns)."""
    rows, failures = [], []
    for group, ports in groups.items():
        for port in ports:
            for check in CHECKS:
                key = (port, check)
                if key not in model or key not in flat:
                    raise CheckError(f"{port} {check} at {corner} is missing from a table")
                ours, theirs = model[key], flat[key]
                if group in SETUP_ONLY and check == "hold":
                    if ours is not None or theirs is not None:
                        failures.append(f"{corner} {port} hold: a path {'flat' if ours is None else 'on the model'}, "
                                        f"where none is constrained")
                    continue
                if ours is None and theirs is None:
                    failures.append(f"{corner} {port} {check}: no path, on the model or flat")
                    continue
                if ours is None or theirs is None:
                    failures.append(f"{corner} {port} {check}: a path {'flat' if ours is None else 'on the model'} "
                                    f"only")
                    continue
                difference = ours["slack"] - theirs["slack"]
                rows.append({"corner": corner, "group": group, "port": port, "check": check,
                             "model": ours["slack"], "flat": theirs["slack"], "difference": difference})
                if abs(difference) > tolerance:
                    failures.append(f"{corner} {port} {check}: slack {ours['slack']:.3f} ns on the model, "
                                    f"{theirs['slack']:.3f} ns flat to {theirs['endpoint']}")
    return rows, failures


@dataclass
class Node:
    header: str
    children: list = field(default_factory=list)
    footer: str = ""

    def name(self, kind):
        match = re.match(rf'\s*{kind}\s*\(\s*"?([^")]*)"?\s*\)\s*{{$', self.header)
        return match.group(1) if match else None

    def text(self):
        lines = [self.header] if self.header else []
        for child in self.children:
            lines.append(child.text() if isinstance(child, Node) else child)
        if self.footer:
            lines.append(self.footer)
        return "\n".join(lines)


def tree(text):
    """A Liberty file as the timer writes it, one statement a line, as nested groups."""
    root = Node("")
    stack = [root]
    for line in text.splitlines():
        bare = re.sub(r'"[^"]*"', "", line)
        opens, closes = bare.count("{"), bare.count("}")
        if opens > closes:
            node = Node(line)
            stack[-1].children.append(node)
            stack.append(node)
        elif closes > opens:
            if len(stack) == 1:
                raise CheckError(f"unbalanced braces near: {line[:80]}")
            stack.pop().footer = line
        else:
            stack[-1].children.append(line)
    if len(stack) != 1:
        raise CheckError("unbalanced braces at the end of the file")
    return root


def trim(model, ports):
    """The model with the arcs of the named ports and the clocks alone, and the tables' templates that these use."""
    root = tree(Path(model).read_text())
    libraries = [child for child in root.children if isinstance(child, Node) and child.name("library")]
    cells = [child for child in libraries[0].children if isinstance(child, Node) and child.name("cell")]
    if len(libraries) != 1 or len(cells) != 1:
        raise CheckError(f"{model} is not one library of one cell")
    kept = []
    for child in cells[0].children:
        if isinstance(child, Node) and child.name("pin"):
            clock = any(isinstance(line, str) and re.match(r"\s*clock\s*:\s*true", line) for line in child.children)
            if child.name("pin") not in ports and not clock:
                child.children = [line for line in child.children if not (isinstance(line, Node) and line.name("timing") is not None)]
        elif isinstance(child, Node) and child.name("bus"):
            child.children = [line for line in child.children
                              if not (isinstance(line, Node) and line.name("pin") and line.name("pin") not in ports)]
        kept.append(child)
    cells[0].children = kept
    used = set(re.findall(r"\((\w+)\)\s*\{", cells[0].text()))
    libraries[0].children = [child for child in libraries[0].children
                             if not (isinstance(child, Node) and child.name("lu_table_template")
                                     and child.name("lu_table_template") not in used)]
    return root, cells[0]


def change_arc(cell, port, shift):
    """Adds shift to every delay of the port's late clock-to-output arc, the group without an sdf_cond."""
    pins = [node for node in walk(cell) if node.name("pin") == port]
    arcs = [node for node in pins[0].children if isinstance(node, Node) and node.name("timing") is not None
            and not any(isinstance(line, str) and "sdf_cond" in line for line in node.children)] if pins else []
    if not arcs:
        raise CheckError(f"the model has no late arc to {port}")
    changed = 0
    for table in arcs[0].children:
        if isinstance(table, Node) and re.match(r"\s*cell_(rise|fall)\(", table.header):
            for number, line in enumerate(table.children):
                if isinstance(line, str) and '"' in line:
                    table.children[number] = re.sub(
                        r"-?\d+\.?\d*(?:e-?\d+)?", lambda match: f"{float(match.group()) + shift:.5f}", line)
                    changed += 1
    if not changed:
        raise CheckError(f"the late arc to {port} has no delay table")


def walk(node):
    for child in node.children:
        if isinstance(child, Node):
            yield child
            yield from walk(child)


def write_case(folder, corner, model, sdc, flat_table, groups):
    """A small copy of one corner's model with the recorded flat paths, and the same model with one arc changed."""
    ports = set(port_names(groups))
    source = Path(model).as_posix()
    for bad in (False, True):
        root, cell = trim(model, ports)
        note = f"the arcs of the checked ports and the clocks of {source}"
        if bad:
            change_arc(cell, BAD_PORT, BAD_SHIFT_NS)
            note += f", with {BAD_SHIFT_NS * 1000:.0f} ps added to the late arc to {BAD_PORT}"
        text = re.sub(r"^/\*[^\n]*\*/\n", "", root.text() + "\n")
        target = folder / ("bad" if bad else "") / f"rxbf_{corner}.lib"
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(f"/* Generated by scripts/model_check.py --write-case: {note} */\n{text}")
    shutil.copyfile(sdc, folder / f"rxbf_{corner}.func.sdc")
    (folder / f"flat_{corner}.tsv").write_text(
        f"# Generated by scripts/model_check.py --write-case: flat paths at {corner} under {Path(sdc).as_posix()}\n"
        + Path(flat_table).read_text())


def main():
    parser = argparse.ArgumentParser(description="Port paths of a level's Liberty model against flat timing.")
    parser.add_argument("--model", action="append", default=[], metavar="CORNER=LIBERTY", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="CORNER=SDC", required=True,
                        help="the level's SDC standing alone, of the functional mode at that corner")
    parser.add_argument("--source", action="append", default=[], metavar="DESIGN=FOLDER",
                        help="a sign-off run's folder of each level, for flat timing")
    parser.add_argument("--flat-table", action="append", default=[], metavar="CORNER=TABLE",
                        help="flat paths that an earlier run wrote, in place of flat timing at that corner")
    parser.add_argument("--tolerance-ps", type=float, default=20.0)
    parser.add_argument("--out", type=Path, default=levels.REPOSITORY / "build" / "views" / "work" / "model_check")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reset-inputs", action="store_true",
                        help="also check the reset inputs, whose arcs must hold the clock insertion delay")
    parser.add_argument("--write-case", type=Path, metavar="FOLDER",
                        help="also write a small case of the first corner, good and with one arc changed, for the tests")
    args = parser.parse_args()

    groups = port_groups(args.reset_inputs)
    try:
        models = dict(item.split("=", 1) for item in args.model)
        tables = dict(item.split("=", 1) for item in args.flat_table)
        sources = dict(item.split("=", 1) for item in args.source)
        constraints = {corner: Path(path) for corner, path in (item.split("=", 1) for item in args.sdc)}
        for corner in list(models) + list(tables) + list(constraints):
            if corner not in levels.CORNERS:
                raise CheckError(f"no corner {corner}")
        for corner in models:
            if corner not in constraints:
                raise CheckError(f"no --sdc for {corner}")
            if not constraints[corner].is_file():
                raise CheckError(f"missing file {constraints[corner]}")
        found = {}
        if set(models) - set(tables):
            for design in ("rxbf", "rxbf_quad"):
                if design not in sources:
                    raise CheckError(f"no --source for {design}")
                found[design] = levels.resolve(design, sources[design], args.out / "levels")
        rows, failures = [], []
        for corner, model in models.items():
            if not Path(model).is_file():
                raise CheckError(f"missing file {model}")
            timed = time_model(model, corner, constraints[corner], args.out, args.timeout, groups)
            if corner in tables:
                flat = read_paths(Path(tables[corner]))
            else:
                flat = time_flat(corner, found, constraints[corner], args.out, args.timeout, groups)
            corner_rows, corner_failures = compare(corner, timed, flat, args.tolerance_ps / 1000, groups)
            rows += corner_rows
            failures += corner_failures
            if args.write_case and corner == next(iter(models)):
                table = Path(tables[corner]) if corner in tables else args.out / corner / "flat.tsv"
                write_case(args.write_case, corner, model, constraints[corner], table, groups)
    except (CheckError, levels.LevelError, ValueError) as error:
        print(f"FAIL Liberty model against flat timing: {error}")
        return 1

    print(f"{'corner':<6} {'group':<17} {'check':<6} {'paths':>5} {'worst model - flat (ps)':>24} "
          f"{'mean (ps)':>10}")
    for corner in models:
        for group in groups:
            for check in CHECKS:
                values = [row["difference"] for row in rows
                          if (row["corner"], row["group"], row["check"]) == (corner, group, check)]
                if values:
                    worst = max(values, key=abs)
                    print(f"{corner:<6} {group:<17} {check:<6} {len(values):>5} {worst * 1000:>+24.1f} "
                          f"{sum(values) / len(values) * 1000:>+10.1f}")
    for failure in failures:
        print(f"differs: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} Liberty model against flat timing: {len(rows)} paths, {len(failures)} beyond "
          f"{args.tolerance_ps:g} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
