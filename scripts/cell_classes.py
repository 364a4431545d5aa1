#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

FILLER = re.compile(r"sg13g2_(fill|decap)_")
MACRO = re.compile(r"RM_IHPSG13_|rxbf_quad$")
SRAM = re.compile(r"RM_IHPSG13_")
PARTITION = re.compile(r"rxbf_quad$")
TIE = {"sg13g2_tiehi", "sg13g2_tielo"}
DIODE = {"sg13g2_antennanp"}

CLASSES = ["logic", "tie", "hold", "repair", "port", "clock", "scan/reset", "antenna", "other"]

# Leaf names of the cells that the flow's steps insert. Synthesized cells keep
# their own names, so a name found in 1_synth.def is logic before these apply.
PREFIXES = [
    ("hold", r"hold\d+"),
    ("repair", r"(rebuffer|split|fanout|wire|max_cap|load_slew|max_length|gain|remap)\d+"),
    ("port", r"(input|output)\d+|crossing_driver_\d+"),
    ("clock", r"clkbuf_.*|clkload\d+|clock_.*|sram_clock.*|cts.*"),
    ("scan/reset", r"scan_en_tree_.*|reset_tree_.*"),
]
PREFIXES = [(name, re.compile(pattern)) for name, pattern in PREFIXES]

FAMILIES = ["buffers", "inverters", "delay cells", "flops", "other cells"]
CLOCK_PINS = ["CLK", "GATE", "GATE_N", "A_CLK"]


class ClassError(Exception):
    pass


def family(master):
    if re.match(r"sg13g2_buf_\d+$", master):
        return "buffers"
    if re.match(r"sg13g2_inv_\d+$", master):
        return "inverters"
    if master.startswith("sg13g2_dlygate"):
        return "delay cells"
    if re.match(r"sg13g2_(s?df|dl[hl])", master):
        return "flops"
    return "other cells"


def leaf(name):
    return re.split(r"(?<!\\)[./]", name)[-1]


def plain(name):
    return name.replace("\\", "")


def bus(pin):
    return re.sub(r"\[\d+\]$", "", plain(pin))


def classify(name, master, synthesized):
    """Class of a component, or None for fillers and macros."""
    if FILLER.match(master) or MACRO.match(master):
        return None
    if master in TIE:
        return "tie"
    if master in DIODE:
        return "antenna"
    if name in synthesized:
        return "logic"
    short = leaf(name)
    for label, pattern in PREFIXES:
        if pattern.fullmatch(short):
            return label
    return "other"


# DEF READING

def need(path):
    path = Path(path)
    if not path.is_file():
        raise ClassError(f"missing {path}")
    return path


def sections(path, wanted):
    """Lines of the wanted DEF sections, with their line numbers and declared counts."""
    found = {}
    current = None
    with open(need(path)) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in wanted and len(words) == 3 and words[2] == ";":
                    if not words[1].isdigit():
                        raise ClassError(f"{path}:{number}: cannot parse: {line.strip()}")
                    current = words[0]
                    found[current] = (int(words[1]), [])
                continue
            if words[:2] == ["END", current]:
                current = None
                if len(found) == len(wanted):
                    break
                continue
            found[current][1].append((number, words))
    if current is not None:
        raise ClassError(f"{path}: section {current} has no end")
    for section in wanted:
        if section not in found:
            raise ClassError(f"{path}: no {section} section")
    return found


def statements(path, lines):
    """Statements of a DEF section, each a list of (line number, words) up to its ';'."""
    statement = []
    for number, words in lines:
        if not statement and words[0] != "-":
            raise ClassError(f"{path}:{number}: cannot parse: {' '.join(words)}")
        statement.append((number, words))
        if words[-1] == ";":
            yield statement
            statement = []
    if statement:
        raise ClassError(f"{path}:{statement[0][0]}: statement has no ';'")


def read_components(path, found=None):
    found = found or sections(path, ["COMPONENTS"])
    declared, lines = found["COMPONENTS"]
    components = {}
    for statement in statements(path, lines):
        number, words = statement[0]
        if len(words) < 3 or words[2] in ("+", ";"):
            raise ClassError(f"{path}:{number}: cannot parse: {' '.join(words)}")
        components[words[1]] = words[2]
    if len(components) != declared:
        raise ClassError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    return components


def read_pins(path, found):
    declared, lines = found["PINS"]
    directions = {}
    count = 0
    for statement in statements(path, lines):
        count += 1
        words = [word for _, line in statement for word in line]
        if "DIRECTION" not in words:
            number = statement[0][0]
            raise ClassError(f"{path}:{number}: pin {words[1]} has no direction")
        directions[words[1]] = words[words.index("DIRECTION") + 1]
    if count != declared:
        raise ClassError(f"{path}: PINS declares {declared} and lists {count}")
    return directions


def read_nets(path, found):
    """Connections of each net, as (instance, pin), with 'PIN' for a port."""
    declared, lines = found["NETS"]
    nets = {}
    for statement in statements(path, lines):
        number, words = statement[0]
        name = words[1]
        tokens = [word for _, line in statement for word in line][2:]
        connections = []
        index = 0
        while index < len(tokens) and tokens[index] not in ("+", ";"):
            group = tokens[index:index + 4]
            if len(group) < 4 or group[0] != "(" or group[3] != ")":
                raise ClassError(f"{path}:{number}: cannot parse the connections of net {name}")
            connections.append((group[1], group[2]))
            index += 4
        nets[name] = connections
    if len(nets) != declared:
        raise ClassError(f"{path}: NETS declares {declared} and lists {len(nets)}")
    return nets


def read_lef(paths):
    """Direction of each pin of each macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(need(path)) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return directions


# STAGES

def stage_key(path):
    parts = path.stem.split("_")
    if len(parts) > 1 and parts[1].isdigit():
        return (int(parts[0]), 0, int(parts[1]), path.stem)
    return (int(parts[0]), 1, 0, path.stem)


def stage_files(results):
    defs = sorted(results.glob("[1-6]_*.def"), key=stage_key)
    if not any(path.name == "1_synth.def" for path in defs):
        raise ClassError(f"missing {results / '1_synth.def'}")
    if not any(path.name == "6_final.def" for path in defs):
        raise ClassError(f"missing {results / '6_final.def'}")
    named = {path.stem for path in defs}
    without = sorted((path.stem for path in results.glob("[1-6]_*.odb") if path.stem not in named),
                     key=lambda stem: stage_key(Path(stem)))
    return defs, without


def count_classes(components, synthesized):
    counts = collections.Counter()
    families = collections.defaultdict(collections.Counter)
    others = collections.Counter()
    for name, master in components.items():
        label = classify(name, master, synthesized)
        if label is None:
            continue
        counts[label] += 1
        families[label][family(master)] += 1
        if label == "other":
            others[(re.sub(r"\d+", "N", plain(leaf(name))), master)] += 1
    return counts, families, others


# CONNECTIVITY

class Netlist:
    def __init__(self, components, ports, nets, lef):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.lef = lef
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def macro_pins(self, instance):
        master = self.components[instance]
        if master not in self.lef:
            raise ClassError(f"no LEF gives the pins of {master} (instance {plain(instance)})")
        return self.lef[master]

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        pins = self.macro_pins(instance)
        if pin not in pins:
            raise ClassError(f"the LEF of {self.components[instance]} has no pin {pin}")
        return pins[pin]

    def pins(self, instance, direction):
        return [pin for pin, way in self.macro_pins(instance).items()
                if way == direction and (instance, pin) in self.net_of]

    def driver(self, net):
        drivers = [connection for connection in self.nets.get(net, []) if self.direction(*connection) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [connection for connection in self.nets.get(net, []) if self.direction(*connection) == "INPUT"]

    def single_input(self, instance):
        inputs = self.pins(instance, "INPUT")
        return inputs[0] if len(inputs) == 1 else None

    def output_net(self, instance):
        outputs = self.pins(instance, "OUTPUT")
        return self.net_of[(instance, outputs[0])] if len(outputs) == 1 else None

    def clock_source(self, instance):
        """Port or partition pin at the root of the clock of a register or SRAM."""
        pin = next((pin for pin in CLOCK_PINS if (instance, pin) in self.net_of), None)
        net = self.net_of.get((instance, pin))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                return "undriven"
            cell, out = source
            if cell == "PIN":
                return plain(out)
            master = self.components[cell]
            if PARTITION.match(master):
                return f"{plain(cell)}/{plain(out)}"
            if re.match(r"sg13g2_\w*lgcp", master):
                net = self.net_of.get((cell, "CLK"))
                continue
            if family(master) in ("buffers", "inverters", "delay cells"):
                net = self.net_of.get((cell, self.single_input(cell)))
                continue
            return f"{master} {plain(cell)}"
        return "undriven"


def end_of(netlist, instance, pin):
    """Class, clock and pin group of a load that is not a buffer."""
    if instance == "PIN":
        return "output port", "-", bus(pin)
    master = netlist.components[instance]
    if SRAM.match(master):
        return "SRAM pin", netlist.clock_source(instance), bus(pin)
    if PARTITION.match(master):
        return "partition pin", "-", bus(pin)
    if family(master) == "flops":
        clock = netlist.clock_source(instance)
        label = {"D": "register D", "SCD": "scan input", "SI": "scan input", "SCE": "scan enable"}.get(
            pin, f"register {pin}")
        return label, clock, pin
    if re.match(r"sg13g2_\w*lgcp", master):
        return "clock gate enable", netlist.clock_source(instance), pin
    return "logic", "-", master


def start_of(netlist, instance, pin, buffered):
    if instance == "PIN":
        return "input port", "-", bus(pin)
    master = netlist.components[instance]
    if SRAM.match(master):
        return "SRAM output", netlist.clock_source(instance), bus(pin)
    if PARTITION.match(master):
        return "partition pin", "-", bus(pin)
    if family(master) == "flops":
        clock = netlist.clock_source(instance)
        return ("register Q via buffers" if buffered else "register Q"), clock, pin
    if master in TIE:
        return "tie", "-", master
    return "logic", "-", master


def transparent(netlist, instance, holds):
    if instance == "PIN" or instance in holds:
        return False
    return family(netlist.components[instance]) in ("buffers", "inverters", "delay cells")


def hold_paths(netlist, holds):
    """Start and ends of each hold cell, through hold cells and buffers on either side."""
    starts = {}
    ends = {}
    for cell in holds:
        current, buffered = cell, False
        seen = set()
        while True:
            seen.add(current)
            pin = netlist.single_input(current)
            net = netlist.net_of.get((current, pin)) if pin else None
            source = netlist.driver(net) if net else None
            if source is None:
                starts[cell] = ("undriven", "-", "-")
                break
            previous = source[0]
            if previous in seen:
                starts[cell] = ("loop", "-", "-")
                break
            if previous in holds:
                current = previous
            elif transparent(netlist, previous, holds):
                current, buffered = previous, True
            else:
                starts[cell] = start_of(netlist, previous, source[1], buffered)
                break

        found = set()
        stack, seen = [cell], {cell}
        while stack:
            net = netlist.output_net(stack.pop())
            for load in netlist.loads(net) if net else []:
                if load[0] != "PIN" and netlist.components[load[0]] in DIODE:
                    continue
                if load[0] in holds or transparent(netlist, load[0], holds):
                    if load[0] not in seen:
                        seen.add(load[0])
                        stack.append(load[0])
                else:
                    found.add((end_of(netlist, *load), load))
        ends[cell] = found
    return starts, ends


# REPORT

def table(title, header, rows, style):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    if style == "rst":
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for row in rows:
            lines.append(f"   * - {row[0]}".rstrip())
            lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
        return "\n".join(lines) + "\n"
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]

    def line(row):
        cells = [cell.rjust(width) if index and re.fullmatch(r"[-+]?\d+", cell) else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    text = [title, "-" * len(title), line(rows[0]), line(["-" * width for width in widths])]
    text.extend(line(row) for row in rows[1:])
    return "\n".join(text) + "\n"


def class_tables(final, synthesized, style):
    counts, families, others = count_classes(final, synthesized)
    rows = [[label, counts[label]] + [families[label][name] for name in FAMILIES] for label in CLASSES]
    rows.append(["total", sum(counts.values())]
                + [sum(families[label][name] for label in CLASSES) for name in FAMILIES])
    out = [table("Cells of 6_final.def by class", ["class", "cells"] + FAMILIES, rows, style)]
    if others:
        ordered = sorted(others.items(), key=lambda item: (-item[1], item[0]))
        rows = [[prefix, master, count] for (prefix, master), count in ordered]
        out.append(table("Unassigned name prefixes", ["prefix", "master", "cells"], rows, style))
    return out


def stage_tables(defs, without, final, synthesized, style):
    """Class counts at each stage, and the first stage of each final hold cell."""
    counts = []
    first = {}
    for path in defs:
        components = final if path.name == "6_final.def" else read_components(path)
        counts.append((path.stem, count_classes(components, synthesized)[0]))
        for name, master in components.items():
            if classify(name, master, synthesized) == "hold":
                first.setdefault(name, path.stem)

    rows = [[stage] + [figures[label] for label in CLASSES] + [sum(figures.values())] for stage, figures in counts]
    out = [table("Cells by class at each stage", ["stage"] + CLASSES + ["total"], rows, style)]
    rows = []
    for (_, before), (stage, after) in zip(counts, counts[1:]):
        change = [after[label] - before[label] for label in CLASSES]
        if any(change):
            rows.append([stage] + [f"{value:+d}" if value else "0" for value in change])
    out.append(table("Changes from the previous stage", ["stage"] + CLASSES, rows, style))
    if without:
        out.append("Databases without a DEF, whose changes show at the next stage that has one: "
                   + ", ".join(without) + ".\n")

    rows = []
    for stage, _ in counts:
        mine = [name for name, seen in first.items() if seen == stage and name in final]
        gone = [name for name, seen in first.items() if seen == stage and name not in final]
        if mine or gone:
            kinds = collections.Counter(family(final[name]) for name in mine)
            rows.append([stage, len(mine), kinds["buffers"], kinds["delay cells"],
                         len(mine) - kinds["buffers"] - kinds["delay cells"], len(gone)])
    out.append(table("Final hold cells by the first stage that has them",
                     ["stage", "hold cells", "buffers", "delay cells", "others", "gone by 6_final"], rows, style))
    return out, first


def tie_tables(netlist, style):
    fanouts = collections.defaultdict(collections.Counter)
    for name, master in netlist.components.items():
        if master in TIE:
            net = netlist.output_net(name)
            loads = 0 if net is None else sum(1 for connection in netlist.nets[net] if connection[0] != name)
            fanouts[master][loads] += 1
    types = sorted(fanouts)
    rows = [[master, sum(fanouts[master].values()), fanouts[master][0]] for master in types]
    out = [table("Tie cells", ["type", "cells", "zero loads"], rows, style)]
    values = sorted({value for counter in fanouts.values() for value in counter})
    rows = [[value] + [fanouts[master][value] for master in types] + [sum(fanouts[master][value] for master in types)]
            for value in values]
    out.append(table("Tie cells by loads on their net", ["loads"] + types + ["total"], rows, style))
    return out


def hold_tables(netlist, holds, first, style):
    starts, ends = hold_paths(netlist, holds)

    # A hold cell can sit on a net whose loads differ in class (a functional D and
    # the next flop's scan input), so its ends are joined into one key.
    keys = {}
    for cell in holds:
        classes = " + ".join(sorted({end[0] for end, _ in ends[cell]})) or "no load"
        clocks = " + ".join(sorted({end[1] for end, _ in ends[cell]} - {"-"})) or "-"
        keys[cell] = (starts[cell][0], starts[cell][1], classes, clocks)
    groups = collections.Counter(keys.values())
    end_pins = collections.defaultdict(set)
    for cell in holds:
        end_pins[keys[cell]].update(load for _, load in ends[cell])
    ordered = sorted(groups.items(), key=lambda item: (-item[1], item[0]))
    rows = [list(key) + [count, len(end_pins[key])] for key, count in ordered]
    rows.append(["total", "", "", "", len(holds), len(set().union(*end_pins.values()))])
    out = [table("Hold cells by path", ["start", "start clock", "end", "end clock", "hold cells", "end pins"],
                 rows, style)]

    stages = [stage for stage in dict.fromkeys(first.values()) if any(first[cell] == stage for cell in holds)]
    by_stage = collections.Counter((keys[cell][0], keys[cell][2], first[cell]) for cell in holds)
    rows = [[start, end] + [by_stage[(start, end, stage)] for stage in stages]
            for start, end in sorted({(key[0], key[2]) for key in keys.values()},
                                     key=lambda pair: (-sum(by_stage[pair + (stage,)] for stage in stages), pair))]
    out.append(table("Hold cells by path and first stage", ["start", "end"] + stages, rows, style))

    # Pin groups of SRAMs, partitions and ports at either end
    pins = collections.Counter()
    pin_ends = collections.defaultdict(set)
    shared = 0
    for cell in holds:
        found = set()
        start = starts[cell]
        if start[0] in ("input port", "SRAM output", "partition pin"):
            found.add(("start", start[0], start[2], keys[cell][2]))
        for end, load in ends[cell]:
            if end[0] in ("output port", "SRAM pin", "partition pin"):
                key = ("end", end[0], end[2], start[0])
                found.add(key)
                pin_ends[key].add(load)
        for key in found:
            pins[key] += 1
        shared += len({key for key in found if key[0] == "end"}) > 1
    if pins:
        rows = [list(key) + [count, len(pin_ends[key]) if key[0] == "end" else ""]
                for key, count in sorted(pins.items())]
        out.append(table("Hold cells at pins of SRAMs, partitions and ports",
                         ["side", "class", "pin", "other side", "hold cells", "end pins"], rows, style))
        if shared:
            out.append(f"{shared} hold cells reach more than one pin group and are counted under each.\n")
    return out


def report(results, lefs, style):
    defs, without = stage_files(results)
    synthesized = set(read_components(results / "1_synth.def"))
    final_path = results / "6_final.def"
    found = sections(final_path, ["COMPONENTS", "PINS", "NETS"])
    final = read_components(final_path, found)
    netlist = Netlist(final, read_pins(final_path, found), read_nets(final_path, found), lefs)
    holds = {name for name, master in final.items() if classify(name, master, synthesized) == "hold"}

    out = class_tables(final, synthesized, style)
    tables, first = stage_tables(defs, without, final, synthesized, style)
    out += tables
    out += tie_tables(netlist, style)
    out += hold_tables(netlist, holds, first, style)
    return "\n".join(out)


def default_lefs(results):
    # A level's results sit in results/<platform>/<design>/<variant> of the layout
    # folder, whose views/ holds the partition LEF that the top reads.
    platform = FLOW_HOME / "platforms" / "ihp-sg13g2" / "lef"
    views = results.parents[3] / "views" if len(results.parents) > 3 else None
    paths = sorted(platform.glob("*.lef"))
    if views and views.is_dir():
        paths += sorted(views.glob("*/*.lef"))
    if not paths:
        raise ClassError(f"no LEF found in {platform}; give them with --lef")
    return paths


def main():
    parser = argparse.ArgumentParser(
        description="Count a layout's cells by class at each stage, and trace its hold cells.")
    parser.add_argument("--results", required=True, type=Path, help="level results folder with the stage DEFs")
    parser.add_argument("--lef", action="append", type=Path, help="LEF with the cells' pin directions (repeatable)")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    args = parser.parse_args()
    try:
        if not args.results.is_dir():
            raise ClassError(f"missing {args.results}")
        lefs = read_lef(args.lef or default_lefs(args.results.resolve()))
        print(report(args.results, lefs, args.format))
    except ClassError as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
