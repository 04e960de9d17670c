# ----------------------------------------------------------------------------
# netlist.py   Structural Verilog reader for the scan checks
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=#])
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Reader:
    def __init__(self, text, source):
        self.tokens = [(match.lastgroup, match.group()) for match in TOKEN.finditer(COMMENT.sub(" ", text))]
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass


def parse_expression(reader, module):
    """Bits of one connection, most significant first; None for a constant bit."""
    token = reader.peek()
    if token == "{":
        reader.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(reader, module))
            if reader.peek() == ",":
                reader.take(",")
                continue
            reader.take("}")
            return bits
    if token == ")":
        return []
    value = reader.take()
    if re.match(r"\d", value) or value.startswith("'"):
        width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
        return [None] * width
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{value}[{high}]"]
    return module.bits(value)


def parse_module(reader):
    reader.take("module")
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.peek()
        if token == "endmodule":
            reader.take()
            return module
        if token in ("input", "output", "inout", "wire"):
            reader.take()
            declared_range = None
            if reader.peek() == "[":
                reader.take("[")
                high = int(reader.take())
                reader.take(":")
                low = int(reader.take())
                reader.take("]")
                declared_range = (high, low)
            while True:
                name = reader.take()
                if declared_range:
                    module.ranges[name] = declared_range
                if token != "wire":
                    module.directions[name] = token
                if reader.take() == ";":
                    break
            continue
        if token == "assign":
            reader.take()
            target = parse_expression(reader, module)
            reader.take("=")
            source = parse_expression(reader, module)
            reader.take(";")
            if len(target) != len(source):
                raise NetlistError(f"{reader.source}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(target, source))
            continue

        # Cell or module instance
        cell = reader.take()
        if reader.peek() == "#":
            raise NetlistError(f"{reader.source}: parameterised instance of {cell} in {module.name}")
        instance = Instance(cell, reader.take())
        reader.take("(")
        while reader.peek() != ")":
            if reader.peek() == ",":
                reader.take()
                continue
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            instance.pins[pin] = parse_expression(reader, module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    modules = {}
    for path in paths:
        reader = Reader(open(path).read(), path)
        while reader.peek() is not None:
            if reader.peek() == "module":
                module = parse_module(reader)
                modules[module.name] = module
            else:
                raise NetlistError(f"{path}: text outside a module at token {reader.position}")
    return modules
