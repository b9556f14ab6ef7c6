# =============================================================================
# netlist.py : structural Verilog reader for gate-level netlists
# =============================================================================

import re
from dataclasses import dataclass, field


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)        # pin bit -> net bit


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)       # port -> (direction, [bits])
    widths: dict = field(default_factory=dict)      # bus -> (msb, lsb)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)     # (target bit, source bit)


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------
_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.X)


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in _TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def bus_bits(msb, lsb, name):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def _constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, "0")[-size:]
    return ["1'b" + bit.lower() for bit in bits]


# -----------------------------------------------------------------------------
# Parser
# -----------------------------------------------------------------------------
class _Parser:
    def __init__(self, text):
        self.tokens = list(_tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise ValueError("expected %r, found %r near token %d" % (expected, value, self.position))
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Net bits of one connection or assignment side, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            return _constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return bus_bits(high, low, value)
            self.take("]")
            return ["%s[%d]" % (value, high)]
        if value in module.widths:
            return bus_bits(*module.widths[value], value)
        return [value]

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        bits = bus_bits(*width, name) if width else [name]
                        module.ports[name] = (word, bits)
                    if self.take() == ";":
                        break
            elif word == "assign":
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(targets, sources[-len(targets):]))
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError("parameterised instance of %s" % cell)
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    instance.pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read(paths):
    """Modules of the netlist files by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = _Parser(handle.read())
        while parser.peek() is not None:
            if parser.take() == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
class Connections:
    """Driver and loads of every net bit of one module, assignments folded in."""

    def __init__(self, module, output_pins):
        self.module = module
        self.alias = {}
        for target, source in module.assigns:
            self.alias[target] = source
        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            if not instance.pins:
                continue
            outputs = output_pins(instance.cell)
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net
