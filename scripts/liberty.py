import os
import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


@dataclass
class Pin:
    name: str
    direction: str
    clock: bool
    function: str


@dataclass
class Cell:
    name: str
    pins: dict
    flop: bool
    latch: bool
    clock_gate: bool
    flop_group: Group | None
    statetable: Group | None

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "output"]

    def clock_pins(self):
        return [pin.name for pin in self.inputs() if pin.clock]

    def buffer_input(self):
        """The input of a buffer or inverter, or None for any other cell."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.flop or self.latch or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = outputs[0].function.replace(" ", "")
        name = inputs[0].name
        if function in (name, f"!{name}", f"({name})", f"!({name})", f"{name}'", f"({name})'"):
            return name
        return None

    def inverts(self):
        function = self.outputs()[0].function.replace(" ", "")
        return function.startswith("!") or function.endswith("'")


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def parse(text):
    tokens = [token for token in TOKEN.findall(text)
              if not token.startswith("/*") and not token.startswith("//") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < count and tokens[position + 1] == ":":
            end = position + 2
            value = []
            while end < count and tokens[end] not in (";", "}") and not (
                    end + 1 < count and tokens[end + 1] == ":" and value):
                value.append(tokens[end])
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(value))
            position = end + 1 if end < count and tokens[end] == ";" else end
            continue
        if position + 1 < count and tokens[position + 1] == "(":
            end = position + 2
            args = []
            depth = 1
            while end < count and depth:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if not depth:
                        break
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 1 if end < count and tokens[end] == ";" else end
            continue
        position += 1
    return root


def cells_of(path):
    root = parse(Path(path).read_text())
    cells = {}
    for library in root.children("library"):
        for group in library.children("cell"):
            pins = {}
            for pin_group in group.children("pin"):
                for name in pin_group.args:
                    pins[name] = Pin(
                        name,
                        pin_group.attributes.get("direction", ""),
                        pin_group.attributes.get("clock", "false") == "true",
                        pin_group.attributes.get("function", ""),
                    )
            flops = group.children("ff")
            latches = group.children("latch")
            tables = group.children("statetable")
            cells[group.args[0]] = Cell(
                group.args[0],
                pins,
                bool(flops),
                bool(latches),
                "clock_gating_integrated_cell" in group.attributes,
                flops[0] if flops else None,
                tables[0] if tables else None,
            )
    return cells


def default_stdcell_liberty(corner="typ_1p20V_25C"):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    return kit / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner}.lib"
