import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
  | (?P<other>\S)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict                            # pin name -> list of bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


class Parser:
    def __init__(self, text):
        self.tokens = tokens_of(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        kind, value = self.peek()
        if kind == "end":
            raise NetlistError("unexpected end of netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            self.take()
        self.take()

    def number(self):
        value = self.take()
        try:
            return int(value)
        except ValueError as error:
            raise NetlistError(f"expected a number, found '{value}'") from error

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                modules[module.name] = module
            else:
                self.take()
        return modules

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    self.declaration(module, inline=True)
                    continue
                if kind in ("name", "escaped"):
                    module.ports.append(value)
                self.take()
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            kind, value = self.peek()
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    break
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.take()
        self.take("endmodule")
        return module

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def declaration(self, module, inline=False):
        direction = self.take()
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            span = (high, low)
        while True:
            kind, name = self.peek()
            if kind not in ("name", "escaped"):
                break
            self.take()
            if span is not None:
                module.ranges[name] = span
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
                if inline:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append(([name], right))
            if self.peek()[1] != ",":
                break
            self.take()
            if inline and self.peek()[1] in ("input", "output", "inout"):
                return
        if not inline:
            self.take(";")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        if kind in ("name", "escaped"):
            name = self.take()
            if self.peek()[1] == "[":
                self.take()
                high = self.number()
                if self.peek()[1] == ":":
                    self.take()
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)
        if value == ")":
            return []
        raise NetlistError(f"cannot read the expression at '{value}'")

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        name = self.take()
        if self.peek()[1] == "[":
            self.skip_to("]")
        self.take("(")
        pins = {}
        order = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression(module)
                self.take(")")
            else:
                pins[order] = self.expression(module)
            order += 1
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, master, pins))


def constant_bits(text):
    if "'" not in text:
        return [f"'{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if any(digit in "xXzZ?" for digit in digits):
        return ["'x"] * width
    return [f"'{bit}" for bit in format(int(digits, base), f"0{width}b")[-width:]]


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text).modules()


class Flat:
    """One module with every instance of a module defined in the netlist flattened into it.

    Nets are joined by a union of aliases, so assigns and hierarchy ports leave one
    representative name per electrical net."""

    def __init__(self, modules, top, separator="."):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.modules = modules
        self.top = modules[top]
        self.separator = separator
        self.parent = {}
        self.cells = []                    # (instance path, master, pins with flat bits)
        self.expand(self.top, "")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, module, prefix, binding=None):
        def flat(bit):
            if bit.startswith("'"):
                return bit
            if binding is not None and bit in binding:
                return binding[bit]
            return prefix + bit

        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                self.join(flat(target), flat(source))
        for instance in module.instances:
            path = prefix + instance.name
            pins = {pin: [flat(bit) for bit in bits] for pin, bits in instance.pins.items()}
            child = self.modules.get(instance.master)
            if child is None or not (child.instances or child.assigns):
                self.cells.append((path, instance.master, pins))
                continue
            inner = {}
            for pin, bits in pins.items():
                port = child.ports[pin] if isinstance(pin, int) else pin
                for port_bit, bit in zip(reversed(child.bits(port)), reversed(bits)):
                    inner[port_bit] = bit
            self.expand(child, path + self.separator, inner)
