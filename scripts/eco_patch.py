#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty
import verilog_netlist


class PatchError(Exception):
    pass


def register_key(name):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return name.split("$", 1)[0]


# CELL PINS
def pin_directions(paths):
    """Direction of every pin and bus of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        root = liberty.parse(Path(path).read_text())
        for library in root.children("library"):
            for cell in library.children("cell"):
                pins = {}
                for group in cell.groups:
                    if group.kind in ("pin", "bus"):
                        for name in group.args:
                            pins[name] = group.attributes.get("direction", "")
                flop = bool(cell.children("ff") or cell.children("latch"))
                gate = "clock_gating_integrated_cell" in cell.attributes
                cells[cell.args[0]] = (pins, flop, gate)
    return cells


def macro_directions(paths):
    """Direction of every pin of every macro in the LEF files, one entry a bit."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1).lower() if direction else ""
            cells[macro] = (pins, False, False)
    return cells


def bit_pins(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]


# NETLIST
class Netlist:
    def __init__(self, path, top, cells):
        modules = verilog_netlist.read(path)
        if top not in modules:
            raise PatchError(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                    self.inputs.add(bit)
                elif direction == "output":
                    self.outputs[bit] = bit
        unknown = set()
        for instance in module.instances:
            if instance.master not in cells:
                unknown.add(instance.master)
                continue
            directions, flop, gate = cells[instance.master]
            kind = "register" if flop else "gate_clock" if gate else "cell"
            if instance.master.startswith("sg13g2_tie"):
                kind = "tie"
            elif not instance.master.startswith("sg13g2_"):
                kind = "macro"
            elif re.match(r"sg13g2_buf_\d+$", instance.master):
                kind = "buffer"
            pins = {}
            for pin, bits in instance.pins.items():
                for name, bit in zip(bit_pins(pin, bits), bits):
                    pins[name] = bit
                    if directions.get(name, directions.get(pin)) == "output":
                        self.driver[bit] = (instance.name, name)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, name))
            self.cells[instance.name] = {"master": instance.master, "kind": kind, "pins": pins,
                                         "directions": directions}
        if unknown:
            raise PatchError(f"{path}: no Liberty for {', '.join(sorted(unknown))}")
        for port, bit in self.outputs.items():
            self.loads.setdefault(bit, []).append(("port", port))
        self.registers = {register_key(name): name for name, cell in self.cells.items()
                          if cell["kind"] in ("register", "gate_clock")}

    def inputs_of(self, name):
        cell = self.cells[name]
        directions = cell["directions"]
        return {pin: bit for pin, bit in cell["pins"].items()
                if directions.get(pin, directions.get(re.sub(r"\[\d+\]$", "", pin))) != "output"}

    def source(self, bit):
        """The net a bit carries once synthesis buffers are passed."""
        while True:
            driver = self.driver.get(bit)
            if driver is None or driver[0] == "port":
                return bit
            cell = self.cells[driver[0]]
            if cell["kind"] != "buffer":
                return bit
            bit = cell["pins"]["A"]


# SIGNATURES
# Every net gets the values it takes under the same random patterns on the leaves
# of both netlists (ports, register and macro outputs, named alike in both), so
# that nets of one function match however synthesis has built them.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def gate_function(function, inputs):
    """A Python expression of a Liberty function over integers of patterns."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(rf"\b{re.escape(name)}\b", f"v[{name!r}]", text)
    return compile(text, function, "eval")


def functions_of(paths):
    """The output function of every combinational standard cell."""
    functions = {}
    for path in paths:
        for name, cell in liberty.cells_of(path).items():
            outputs = cell.outputs()
            if cell.flop or cell.latch or cell.clock_gate or len(outputs) != 1 or not outputs[0].function:
                continue
            functions[name] = (outputs[0].name, gate_function(outputs[0].function,
                                                              [pin.name for pin in cell.inputs()]))
    return functions


def leaf_value(key, salt):
    return random.Random(repr((salt, key))).getrandbits(PATTERNS)


def balanced(value):
    """Whether a net's patterns hold enough ones and zeros to tell it from others.
    Nets that are nearly constant, such as a wide AND, are copied rather than matched."""
    ones = bin(value).count("1")
    return min(ones, PATTERNS - ones) >= 32


def simulate(netlist, functions, salt=0):
    values = {}
    for bit in list(netlist.driver) + [bit for bit in netlist.loads if bit not in netlist.driver]:
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("'"):
                values[current] = MASK if current == "'1" else 0
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "port":
                values[current] = leaf_value(("port", current), salt)
                stack.pop()
                continue
            name, pin = driver
            cell = netlist.cells[name]
            if cell["kind"] == "tie":
                values[current] = MASK if "HI" in pin else 0
            elif cell["kind"] in ("register", "gate_clock"):
                value = leaf_value(("register", register_key(name)), salt)
                values[current] = value ^ MASK if pin.endswith("_N") else value
            elif cell["kind"] == "macro":
                values[current] = leaf_value(("macro", name, pin), salt)
            else:
                inputs = netlist.inputs_of(name)
                missing = [bit for bit in inputs.values() if bit not in values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 200000:
                        raise PatchError(f"{netlist.path}: a loop through {name}")
                    continue
                if cell["master"] not in functions:
                    raise PatchError(f"{netlist.path}: no function for {cell['master']}")
                output, function = functions[cell["master"]]
                values[current] = eval(function, {"v": {pin: values[bit] for pin, bit in inputs.items()}}) & MASK
            stack.pop()
    return values


# PATCH
class Patch:
    def __init__(self, frozen, patched, routed, functions):
        self.frozen = frozen
        self.patched = patched
        self.routed = routed
        self.frozen_numbers = simulate(frozen, functions)
        self.patched_numbers = simulate(patched, functions)
        # Leaves first, then gates that the routed design still holds.
        self.existing = {}
        ranked = []
        for bit, number in self.frozen_numbers.items():
            driver = frozen.driver.get(frozen.source(bit))
            if driver is None:
                continue
            if driver[0] == "port":
                rank = 0
            elif driver[0] not in routed:
                continue
            else:
                rank = 0 if frozen.cells[driver[0]]["kind"] != "cell" else 1
            ranked.append((rank, bit, number, driver))
        for rank, bit, number, driver in sorted(ranked, key=lambda item: item[:2]):
            self.existing.setdefault(number, (bit, driver))
        self.cells = []
        self.nets = {}
        self.copied = {}
        self.new_registers = []
        self.reconnect = []

    def reference(self, bit):
        """What the routed database connects for a bit of the patched netlist, copying
        the cone behind it where the frozen design has no such net."""
        bit = self.patched.source(bit)
        if bit.startswith("'"):
            return {"constant": int(bit[1])}
        number = self.patched_numbers[bit]
        if number in self.existing and balanced(number):
            _, driver = self.existing[number]
            if driver[0] == "port":
                return {"port": driver[1]}
            cell = self.frozen.cells[driver[0]]
            if cell["kind"] == "tie":
                return {"constant": 1 if "HI" in driver[1] else 0}
            return {"instance": driver[0], "pin": driver[1]}
        driver = self.patched.driver.get(bit)
        if driver is None or driver[0] == "port":
            raise PatchError(f"the patched netlist's {bit} has no driver that the routed design holds")
        name, pin = driver
        cell = self.patched.cells[name]
        if cell["kind"] == "tie":
            return {"constant": 1 if "HI" in pin else 0}
        if cell["kind"] in ("register", "gate_clock", "macro"):
            return {"instance": name, "pin": pin}
        if bit not in self.nets:
            self.nets[bit] = f"eco_net_{len(self.nets)}"
            self.copy_gate(name)
        return {"net": self.nets[bit]}

    def copy_gate(self, name):
        if name in self.copied:
            return
        cell = self.patched.cells[name]
        self.copied[name] = f"eco_cell_{len(self.copied)}"
        pins = {}
        for pin, bit in cell["pins"].items():
            if cell["directions"].get(pin) == "output":
                if self.patched.source(bit) not in self.nets:
                    self.nets[self.patched.source(bit)] = f"eco_net_{len(self.nets)}"
                pins[pin] = {"net": self.nets[self.patched.source(bit)]}
        for pin, bit in sorted(self.patched.inputs_of(name).items()):
            pins[pin] = self.reference(bit)
        self.cells.append({"name": self.copied[name], "master": cell["master"], "from": name, "pins": pins})

    def clock_of(self, register):
        """The clock port behind a new register, which must be ungated."""
        bit = self.patched.source(self.patched.cells[register]["pins"]["CLK"])
        driver = self.patched.driver.get(bit)
        if driver is None or driver[0] != "port":
            raise PatchError(f"new register {register} has a gated or derived clock ({bit})")
        return driver[1]

    def build(self):
        frozen_keys = set(self.frozen.registers)
        new_registers = []
        reconnect = []
        for key, name in sorted(self.patched.registers.items()):
            cell = self.patched.cells[name]
            if key not in frozen_keys:
                if cell["kind"] != "register":
                    raise PatchError(f"new clock gate {name}: not supported")
                pins = {pin: self.reference(bit) for pin, bit in sorted(self.patched.inputs_of(name).items())
                        if pin not in ("CLK",)}
                new_registers.append({"name": name, "master": cell["master"], "clock": self.clock_of(name),
                                      "pins": pins})
                continue
            old_name = self.frozen.registers[key]
            old_inputs = self.frozen.inputs_of(old_name)
            for pin, bit in sorted(self.patched.inputs_of(name).items()):
                old = self.frozen_numbers[self.frozen.source(old_inputs[pin])]
                if self.patched_numbers[self.patched.source(bit)] == old:
                    continue
                if pin != "D" and cell["kind"] == "register":
                    raise PatchError(f"{name}/{pin} changes: only a register's data input may change")
                reconnect.append({"instance": old_name, "pin": pin, "source": self.reference(bit)})
        gone = sorted(frozen_keys - set(self.patched.registers))
        if gone:
            raise PatchError(f"registers gone from the patched netlist: {', '.join(gone[:10])}")
        for port, bit in sorted(self.patched.outputs.items()):
            old = self.frozen_numbers[self.frozen.source(self.frozen.outputs[port])]
            if self.patched_numbers[self.patched.source(bit)] != old:
                reconnect.append({"port": port, "source": self.reference(bit)})
        for name, cell in sorted(self.patched.cells.items()):
            if cell["kind"] != "macro":
                continue
            old_inputs = self.frozen.inputs_of(name)
            for pin, bit in sorted(self.patched.inputs_of(name).items()):
                if self.patched_numbers[self.patched.source(bit)] != self.frozen_numbers[
                        self.frozen.source(old_inputs[pin])]:
                    reconnect.append({"instance": name, "pin": pin, "source": self.reference(bit)})
        self.new_registers = new_registers
        self.reconnect = reconnect

    def dead_cells(self):
        """Frozen cells whose every load is a reconnected pin or another dead cell."""
        cut = {(item.get("instance", "port"), item.get("pin", item.get("port"))) for item in self.reconnect}
        used = set()
        for name, cell in self.frozen.cells.items():
            if cell["kind"] in ("cell", "buffer", "tie"):
                continue
            for pin, bit in self.frozen.inputs_of(name).items():
                if (name, pin) not in cut:
                    used.add(bit)
        for port, bit in self.frozen.outputs.items():
            if ("port", port) not in cut:
                used.add(bit)
        referenced = set()
        for cell in self.cells:
            for reference in cell["pins"].values():
                if "instance" in reference:
                    referenced.add(reference["instance"])
        for register in self.new_registers + self.reconnect:
            for reference in ([register["source"]] if "source" in register else register["pins"].values()):
                if "instance" in reference:
                    referenced.add(reference["instance"])
        live = set()
        stack = list(used)
        for name in referenced:
            if name in self.frozen.cells:
                live.add(name)
                stack.extend(self.frozen.inputs_of(name).values())
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = self.frozen.driver.get(bit)
            if driver is None or driver[0] == "port":
                continue
            cell = self.frozen.cells[driver[0]]
            if cell["kind"] not in ("cell", "buffer", "tie"):
                continue
            live.add(driver[0])
            stack.extend(self.frozen.inputs_of(driver[0]).values())
        return sorted(name for name, cell in self.frozen.cells.items()
                      if cell["kind"] in ("cell", "buffer") and name not in live)


# CHECK
# The frozen netlist with the patch applied must give every register, port and
# macro input of the patched one the same function, on patterns of their own.
def sinks(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        if cell["kind"] in ("register", "gate_clock", "macro"):
            key = register_key(name) if cell["kind"] != "macro" else name
            for pin, bit in netlist.inputs_of(name).items():
                found[(key, pin)] = bit
    for port, bit in netlist.outputs.items():
        found[("port", port)] = bit
    return found


def check(patch, functions):
    salt = 1
    frozen_values = simulate(patch.frozen, functions, salt)
    patched_values = simulate(patch.patched, functions, salt)
    new_values = {}
    for register in patch.new_registers:
        new_values[("register", register["name"])] = leaf_value(("register", register_key(register["name"])), salt)

    def value(reference):
        if "constant" in reference:
            return MASK if reference["constant"] else 0
        if "port" in reference:
            return frozen_values[reference["port"]]
        if "net" in reference:
            return new_values[reference["net"]]
        name, pin = reference["instance"], reference["pin"]
        if ("register", name) in new_values:
            return new_values[("register", name)]
        return frozen_values[patch.frozen.cells[name]["pins"][pin]]

    for cell in patch.cells:
        output, function = functions[cell["master"]]
        inputs = {pin: value(reference) for pin, reference in cell["pins"].items() if pin != output}
        new_values[cell["pins"][output]["net"]] = eval(function, {"v": inputs}) & MASK

    changed = {}
    for item in patch.reconnect:
        key = ("port", item["port"]) if "port" in item else (
            register_key(item["instance"]) if item["instance"] in patch.frozen.registers.values() else item["instance"],
            item["pin"])
        changed[key] = value(item["source"])
    for register in patch.new_registers:
        for pin, reference in register["pins"].items():
            changed[(register_key(register["name"]), pin)] = value(reference)

    frozen_sinks = sinks(patch.frozen)
    failures = []
    for key, bit in sorted(sinks(patch.patched).items()):
        if key[1] == "CLK":
            continue
        if key in changed:
            result = changed[key]
        elif key in frozen_sinks:
            result = frozen_values[frozen_sinks[key]]
        else:
            failures.append(f"{key[0]}/{key[1]} is not driven")
            continue
        if result != patched_values[bit]:
            failures.append(f"{key[0]}/{key[1]} differs")
    return failures


def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text):
        raise PatchError(f"cannot write {text!r} for Tcl")
    return "{" + text + "}"


def routed_instances(path):
    """Instance names of the routed netlist, which the flow writes beside the database."""
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
    for master, name in pattern.findall(Path(path).read_text()):
        if master not in ("module", "input", "output", "wire"):
            names.add(name[1:] if name.startswith("\\") else name)
    return names


def check_layout(patched, layout, functions):
    """Inputs of registers, macros and output ports whose function differs between
    the patched netlist and one written from the patched layout. Scan connections,
    which only the layout has, are left out."""
    salt = 2
    patched_values = simulate(patched, functions, salt)
    layout_values = simulate(layout, functions, salt)
    layout_sinks = sinks(layout)
    failures = []
    for key, bit in sorted(sinks(patched).items()):
        if key[1] == "CLK" or key[1].startswith("scan_") or key[0] == "port" and key[1].startswith("scan_"):
            continue
        if key not in layout_sinks:
            failures.append(f"{key[0]}/{key[1]} is missing from the layout")
        elif layout_values[layout_sinks[key]] != patched_values[bit]:
            failures.append(f"{key[0]}/{key[1]} differs")
    extra = set(layout.registers) - set(patched.registers)
    failures.extend(f"{layout.registers[key]} is not in the patched netlist" for key in sorted(extra))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cells and connections that take a routed design to a patched netlist.")
    parser.add_argument("--frozen", help="netlist the routed design was built from")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched sources")
    parser.add_argument("--routed", help="netlist written from the routed design")
    parser.add_argument("--liberty", nargs="+", required=True, help="the standard cells' Liberty")
    parser.add_argument("--lef", nargs="+", default=[], help="the macros' LEF")
    parser.add_argument("--top", default="rxbf")
    parser.add_argument("--out", help="the patch as JSON")
    parser.add_argument("--tcl", help="the patch as a Tcl dictionary, for the layout scripts")
    parser.add_argument("--layout", help="check a netlist written from the patched layout against --patched instead")
    args = parser.parse_args()
    if not args.layout and not (args.frozen and args.routed and args.out):
        parser.error("--frozen, --routed and --out are needed to compute a patch")

    try:
        cells = pin_directions(args.liberty)
        cells.update(macro_directions(args.lef))
        functions = functions_of(args.liberty)
        patched = Netlist(args.patched, args.top, cells)
        if args.layout:
            failures = check_layout(patched, Netlist(args.layout, args.top, cells), functions)
        else:
            frozen = Netlist(args.frozen, args.top, cells)
            patch = Patch(frozen, patched, routed_instances(args.routed), functions)
            patch.build()
            dead = patch.dead_cells()
            failures = check(patch, functions)
    except (PatchError, verilog_netlist.NetlistError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    if failures:
        for failure in failures[:20]:
            print(f"eco_patch: {failure}", file=sys.stderr)
        print(f"eco_patch: {len(failures)} inputs differ from the patched netlist", file=sys.stderr)
        return 1
    if args.layout:
        print(f"The layout's netlist {args.layout} matches {args.patched} at every register, macro and output")
        return 0

    result = {
        "design": args.top,
        "frozen": args.frozen,
        "patched": args.patched,
        "registers": patch.new_registers,
        "cells": patch.cells,
        "nets": sorted(patch.nets.values(), key=lambda name: int(name.rsplit("_", 1)[1])),
        "reconnect": patch.reconnect,
        "dead": dead,
    }
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    if args.tcl:
        Path(args.tcl).write_text("\n".join(f"{key} {tcl_word(value)}" for key, value in result.items()) + "\n")

    # Existing nets: those the new logic taps and those that lose a register input.
    tapped = set()
    for item in patch.cells + patch.new_registers:
        for reference in item["pins"].values():
            if "instance" in reference or "port" in reference:
                tapped.add(json.dumps(reference, sort_keys=True))
    for item in patch.reconnect:
        if "net" not in item["source"]:
            tapped.add(json.dumps(item["source"], sort_keys=True))
    print(f"Cells added: {len(patch.new_registers) + len(patch.cells)} "
          f"({len(patch.new_registers)} registers, {len(patch.cells)} gates)")
    print(f"Cells removed: {len(dead)}")
    print(f"Register inputs reconnected: {len(patch.reconnect)}")
    print(f"Nets touched: {len(patch.nets) + len(tapped) + len(patch.reconnect)} "
          f"({len(patch.nets)} new, {len(tapped)} tapped, {len(patch.reconnect)} left by a register input)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
