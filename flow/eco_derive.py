#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_derive.py   Metal patch derived from a revised synthesis
# ----------------------------------------------------------------------------

import argparse
import gzip
import itertools
import random
import re
import sys
import textwrap
import time
from pathlib import Path


class DeriveError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.capacitance = {}
        self.max_transition = {}
        self.max_capacitance = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.latch = False
        self.transitions = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def sequential(self):
        return self.state is not None or self.latch


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_cell(name, text):
    cell = Cell(name)
    pin = None
    table = None
    depth = 0
    pin_depth = None
    table_lines = []
    for line in text.splitlines():
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        elif pin and re.match(r"(rise|fall)_transition\s*\(", stripped):
            table = depth
            table_lines = []
        elif table is not None:
            table_lines.append(stripped)
            if closed and depth + opened - closed <= table:
                body = " ".join(table_lines)
                slews = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
                loads = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
                values = re.search(r"values\s*\((.*)\)", body)
                if slews and loads and values:
                    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
                    cell.transitions.setdefault(pin, []).append(
                        (numbers(slews.group(1)), numbers(loads.group(1)), rows))
                table = None
        elif pin:
            attribute = re.match(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", stripped)
            if attribute:
                key, value = attribute.groups()
                if key == "direction":
                    cell.directions[pin] = value.strip()
                elif key == "capacitance":
                    cell.capacitance[pin] = float(value)
                elif key == "max_transition":
                    cell.max_transition[pin] = float(value)
                elif key == "max_capacitance":
                    cell.max_capacitance[pin] = float(value)
                elif key == "function":
                    cell.functions[pin] = value.strip()
        else:
            match = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
            if match:
                cell.state = match.groups()
            elif re.match(r"latch\s*\(", stripped):
                cell.latch = True
            attribute = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
            if attribute:
                cell.next_state = attribute.group(1)
            attribute = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", stripped)
            if attribute:
                cell.clocked_on = attribute.group(1)
        depth += opened - closed
        if pin and depth <= pin_depth:
            pin = None
    return cell


def read_liberty(paths, wanted):
    """Cells of the Liberty files that the netlists use, each from its first file."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cells[name] = read_cell(name, text[match.start():end])
    return cells


# Output functions as Python expressions over integers used as bit vectors,
# where "mask" holds every pattern bit
def python_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(mask ^ {primary()})"
        elif token == "(":
            result = sum_term()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "mask"
        else:
            result = f"pins['{token}']"
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def product():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def xor_term():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def sum_term():
        result = xor_term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {xor_term()})"
        return result

    text = sum_term()
    if position != len(tokens):
        raise DeriveError(f"cannot read Liberty function '{expression}'")
    return eval(f"lambda pins, mask: {text}")


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:]")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for words in statements:
            while words and words[0] == "endmodule":
                words = words[1:]
            if not words or words[0] == "module":
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                rest = words[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [plain(word) for word in rest if word != ","]:
                    self.widths[name] = width
                    if head != "wire":
                        self.ports[name] = head
                continue
            if head == "assign":
                raise DeriveError(f"{self.path}: assign statements are not read")
            self.read_instance(words)

    def bits(self, words):
        """Net names of one connection, most significant first."""
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d+'", word):
                size, value = word.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result.extend(f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size))))
                index += 1
                continue
            name = plain(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                high = int(words[index + 2])
                if words[index + 3] == ":":
                    low = int(words[index + 4])
                    index += 6
                else:
                    low = high
                    index += 4
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                continue
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                result.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                result.append(name)
            index += 1
        return result

    def read_instance(self, words):
        master, name = words[0], plain(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if words[index] == "(":
                        depth += 1
                    elif words[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                pins[pin] = self.bits(words[start:index])
            index += 1
        self.instances[name] = (master, pins)

    def port_bits(self):
        result = {}
        for name, direction in self.ports.items():
            for bit in self.bits([name]):
                result[bit] = direction
        return result


# ----------------------------------------------------------------------------
# Logic model of a netlist
# ----------------------------------------------------------------------------

class Model:
    """Nets of a netlist as functions of its leaves: register states, input
    ports, outputs of black boxes and of sequential cells."""

    def __init__(self, netlist, cells, tag):
        self.netlist = netlist
        self.cells = cells
        self.tag = tag
        self.driver = {}
        self.loads = {}
        self.leaf = {}
        self.registers = {}
        self.compiled = {}
        port_bits = netlist.port_bits()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                direction = cell.directions.get(pin) if cell else None
                for position, net in enumerate(bits):
                    if direction == "output":
                        if net in self.driver:
                            raise DeriveError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    elif cell is None:
                        self.loads.setdefault(net, []).append((name, pin, len(bits) - 1 - position))
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((name, pin, 0))
            if cell is not None and cell.state is not None:
                self.registers[name] = master
        for bit, direction in port_bits.items():
            if direction == "input":
                self.leaf[bit] = f"port:{bit}"
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                for pin, bits in pins.items():
                    for position, net in enumerate(bits):
                        if net not in self.driver and net not in self.leaf:
                            self.leaf[net] = f"block:{name}/{pin}[{len(bits) - 1 - position}]"
                continue
            if not cell.sequential:
                continue
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    function = cell.functions.get(pin, "")
                    if cell.state and function == cell.state[0]:
                        self.leaf[net] = f"reg:{name}"
                    elif cell.state and function == cell.state[1]:
                        self.leaf[net] = f"~reg:{name}"
                    else:
                        self.leaf[net] = f"seq:{name}/{pin}"
                    del self.driver[net]
        self.support_cache = {}

    def function_of(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = python_function(self.cells[master].functions[pin])
        return self.compiled[key]

    def leaf_id(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if net in self.leaf:
            return self.leaf[net]
        if net not in self.driver:
            return f"open:{self.tag}:{net}"
        return None

    def fanin(self, net):
        name, _ = self.driver[net]
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        return [(input_pin, pins[input_pin][0]) for input_pin in cell.inputs if input_pin in pins]

    def support(self, net):
        """Leaf names of a net's cone, without polarity."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.support_cache:
                stack.pop()
                continue
            leaf = self.leaf_id(current)
            if leaf is not None:
                self.support_cache[current] = frozenset() if leaf.startswith("1'b") else \
                    frozenset([leaf.lstrip("~")])
                stack.pop()
                continue
            missing = [source for _, source in self.fanin(current) if source not in self.support_cache]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for _, source in self.fanin(current):
                result |= self.support_cache[source]
            self.support_cache[current] = result
            stack.pop()
        return self.support_cache[net]

    def evaluate(self, nets, values, mask, cache=None, override=None):
        """Values of nets for leaf values given as bit vectors. An override
        holds the value of single instance pins."""
        cache = {} if cache is None else cache
        override = override or {}
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in cache:
                    stack.pop()
                    continue
                leaf = self.leaf_id(current)
                if leaf is not None:
                    if leaf == "1'b0":
                        cache[current] = 0
                    elif leaf == "1'b1":
                        cache[current] = mask
                    elif leaf.startswith("~"):
                        cache[current] = mask ^ values[leaf[1:]]
                    else:
                        cache[current] = values[leaf]
                    stack.pop()
                    continue
                sources = self.fanin(current)
                missing = [source for _, source in sources if source not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                name, pin = self.driver[current]
                master = self.netlist.instances[name][0]
                cache[current] = self.function_of(master, pin)(
                    {input_pin: override.get((name, input_pin), cache[source]) for input_pin, source in sources}, mask)
                stack.pop()
        return cache

    def data_nets(self, register):
        """Nets that the register's next state reads, scan pins left out."""
        master, pins = self.netlist.instances[register]
        cell = self.cells[master]
        used = set(re.findall(r"[A-Za-z_]\w*", cell.next_state or ""))
        return {pin: pins[pin][0] for pin in cell.inputs if pin in used and pin not in SCAN_PINS and pin in pins}

    def next_state(self, register, values, mask, cache, override=None):
        """Next state of a register, with its scan enable held low."""
        master, _ = self.netlist.instances[register]
        cell = self.cells[master]
        data = self.data_nets(register)
        override = override or {}
        self.evaluate(data.values(), values, mask, cache, override)
        pins = {pin: override.get((register, pin), cache[net]) for pin, net in data.items()}
        for pin in SCAN_PINS:
            pins[pin] = 0
        key = (master, "next_state")
        if key not in self.compiled:
            self.compiled[key] = python_function(cell.next_state)
        return self.compiled[key](pins, mask)

    def register_support(self, register):
        result = frozenset()
        for net in self.data_nets(register).values():
            result |= self.support(net)
        return result


# Scan enable and scan input of a scan flop, held low for its functional
# next state
SCAN_PINS = ("SE", "SI")


# ----------------------------------------------------------------------------
# Functions over a set of leaves
# ----------------------------------------------------------------------------

# Supports up to this size are compared on every pattern, which proves the
# equality; larger ones by random patterns only
EXHAUSTIVE_LEAVES = 20
RANDOM_PATTERNS = 8192


def exhaustive_values(leaves):
    """Truth table of each leaf over every pattern of the leaves."""
    size = 1 << len(leaves)
    mask = (1 << size) - 1
    values = {}
    for index, leaf in enumerate(leaves):
        period = 1 << index
        block = ((1 << period) - 1) << period
        width = 2 * period
        while width < size:
            block |= block << width
            width *= 2
        values[leaf] = block & mask
    return values, mask


def random_values(leaves, patterns, seed):
    """Random patterns in four groups of different one densities, so that wide
    decodes are also seen true."""
    generator = random.Random(seed)
    mask = (1 << patterns) - 1
    quarter = patterns // 4
    values = {}
    for leaf in leaves:
        value = 0
        for group, density in enumerate((0.5, 0.1, 0.9, None)):
            chance = generator.random() if density is None else density
            bits = 0
            for bit in range(quarter):
                if generator.random() < chance:
                    bits |= 1 << bit
            value |= bits << (group * quarter)
        values[leaf] = value
    return values, mask


def witness(values, difference, leaves):
    """One pattern on which two functions differ, as the value of each leaf."""
    bit = (difference & -difference).bit_length() - 1
    return {leaf: (values[leaf] >> bit) & 1 for leaf in leaves}


BUS_BIT = re.compile(r"port:(.+)\[(\d+)\]$")


def pattern_text(pattern, widths):
    """A pattern with each whole input bus as one number. A register leaf is
    the value on its QN pin."""
    buses = {}
    for leaf, value in pattern.items():
        match = BUS_BIT.match(leaf)
        if match:
            buses.setdefault(match.group(1), {})[int(match.group(2))] = value
    words = []
    shown = set()
    for leaf, value in pattern.items():
        match = BUS_BIT.match(leaf)
        if match and len(buses[match.group(1)]) == widths.get(match.group(1)):
            if match.group(1) not in shown:
                shown.add(match.group(1))
                number = sum(bit_value << bit for bit, bit_value in buses[match.group(1)].items())
                words.append(f"{match.group(1)}=0x{number:X}")
        elif leaf.startswith("reg:"):
            words.append(f"{leaf[4:].split('$')[0]}/QN={value}")
        else:
            words.append(f"{leaf.split(':', 1)[1]}={value}")
    return " ".join(words)


# ----------------------------------------------------------------------------
# Register comparison
# ----------------------------------------------------------------------------

class Comparison:
    def __init__(self, register, leaves, method, changed, example):
        self.register = register
        self.leaves = leaves
        self.method = method
        self.changed = changed
        self.example = example


def compare_registers(before, after, log, wide=()):
    """Next state of every register of both netlists, before against after.
    The registers named wide are compared on every pattern up to the widest
    support that the patch search handles."""
    missing = sorted(set(after.registers) - set(before.registers))
    results = []
    for register in sorted(set(before.registers) & set(after.registers)):
        leaves = sorted(before.register_support(register) | after.register_support(register))
        if len(leaves) <= (SEARCH_WIDEST if register in wide else EXHAUSTIVE_LEAVES):
            values, mask = exhaustive_values(leaves)
            method = "exhaustive"
        else:
            values, mask = random_values(leaves, RANDOM_PATTERNS, len(results))
            method = "random"
        old = before.next_state(register, values, mask, {})
        new = after.next_state(register, values, mask, {})
        example = witness(values, old ^ new, leaves) if old != new else {}
        results.append(Comparison(register, len(leaves), method, old != new, example))
    counts = {method: sum(1 for result in results if result.method == method) for method in ("exhaustive", "random")}
    log(f"derive: {len(results)} registers compared, {counts['exhaustive']} on every pattern of their leaves, "
        f"{counts['random']} on {RANDOM_PATTERNS} random patterns")
    return results, missing


# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------

KINDS = {
    "inv":   lambda pins, mask: mask ^ pins["A"],
    "buf":   lambda pins, mask: pins["A"],
    "nand2": lambda pins, mask: mask ^ (pins["A"] & pins["B"]),
    "nor2":  lambda pins, mask: mask ^ (pins["A"] | pins["B"]),
    "xor2":  lambda pins, mask: pins["A"] ^ pins["B"],
    "aoi22": lambda pins, mask: mask ^ ((pins["A1"] & pins["A2"]) | (pins["B1"] & pins["B2"])),
    "oai22": lambda pins, mask: mask ^ ((pins["A1"] | pins["A2"]) & (pins["B1"] | pins["B2"])),
    "ao21":  lambda pins, mask: (pins["A1"] & pins["A2"]) | pins["B"],
}


# ----------------------------------------------------------------------------
# Gate search
# ----------------------------------------------------------------------------

class SearchLimit(Exception):
    pass


class Item:
    """A net that a patch can read: an existing net, its inversion through one
    spare inverter, or a gate of the patch built before."""

    def __init__(self, projected, exact, cost, node):
        self.projected = projected
        self.exact = exact
        self.cost = cost
        self.node = node
        self.reads = reads_of(node)


def reads_of(node, result=None):
    """Functions of existing nets that a gate tree reads."""
    result = set() if result is None else result
    if node[0] == "net":
        result.add(node[1])
    else:
        for _, child in node[1]:
            reads_of(child, result)
    return result


class Search:
    """Smallest tree of spare gates over the items whose output is 1 on the on
    set and 0 on the off set of the sampled patterns. Each gate has at most
    one input built by a deeper gate, or one built input on both pins of a
    pair, and the other inputs are items. Gates of three and four inputs are
    tried at the root only, which keeps the search to seconds. Late items
    are read by the root gate alone, so that a late signal passes one gate."""

    def __init__(self, items, mask, limit, wide=False, costs=None, late=()):
        self.items = [(item.projected, item.cost, ("item", index)) for index, item in enumerate(items)]
        self.late = set(late)
        self.early = [entry for entry in self.items if entry[2][1] not in self.late]
        self.costs = costs or {kind: 1 for kind in KINDS}
        self.least = min(self.costs.values())
        self.mask = mask
        self.memo = {}
        self.visits = 0
        self.limit = limit
        self.wide = wide
        self.top = 0

        # Items by the value of each sampled pattern, so that a match is looked
        # for among the items that agree on one pattern of the target
        width = mask.bit_length()
        self.ones = [[] for _ in range(width)]
        self.zeros = [[] for _ in range(width)]
        for entry in self.items:
            value = entry[0]
            for bit in range(width):
                (self.ones if (value >> bit) & 1 else self.zeros)[bit].append(entry)
        self.early_ones = [[entry for entry in column if entry[2][1] not in self.late] for column in self.ones]
        self.early_zeros = [[entry for entry in column if entry[2][1] not in self.late] for column in self.zeros]

    def find(self, on, off, depth, budget):
        """Cheapest tree up to a budget, cheaper budgets first. A search that
        runs past its step limit counts as not found."""
        self.top = depth
        try:
            for ceiling in range(budget + 1):
                result = self.solve(on, off, depth, ceiling)
                if result is not None:
                    return result
        except SearchLimit:
            return None
        return None

    def solve(self, on, off, depth, budget):
        if budget < 0:
            return None
        key = (on, off, depth, min(self.top - depth, 2) if self.late else depth == self.top)
        known = self.memo.get(key)
        if known is not None:
            best, tried = known
            if best is not None:
                return best if best[0] <= budget else None
            if tried >= budget:
                return None
        self.visits += 1
        if self.visits > self.limit:
            raise SearchLimit()
        best = None
        pin = depth >= self.top - 1
        ones = self.ones if pin else self.early_ones
        zeros = self.zeros if pin else self.early_zeros
        if on:
            candidates = ones[(on & -on).bit_length() - 1]
            if off:
                other = zeros[(off & -off).bit_length() - 1]
                candidates = other if len(other) < len(candidates) else candidates
        elif off:
            candidates = zeros[(off & -off).bit_length() - 1]
        else:
            candidates = self.items if pin else self.early
        for value, cost, node in candidates:
            if cost <= budget and (value & on) == on and not value & off:
                if best is None or cost < best[0]:
                    best = (cost, node)
        if depth > 0 and (best is None or best[0] > self.least):
            best = self.gates(on, off, depth, budget if best is None else best[0] - 1, best)
        self.memo[key] = (best, budget)
        return best

    def gates(self, on, off, depth, budget, best):
        mask = self.mask
        items = self.items if depth == self.top else self.early
        found = [best]

        def room(used, kind=None):
            ceiling = budget if found[0] is None else min(budget, found[0][0] - 1)
            return ceiling - (self.least if kind is None else self.costs[kind]) - used

        def take(used, sub, kind, pins):
            if sub is not None:
                cost = self.costs[kind] + used + sub[0]
                if found[0] is None or cost < found[0][0]:
                    found[0] = (cost, (kind, tuple(pins(sub[1]))))

        def solve(sub_on, sub_off, used, kind):
            return self.solve(sub_on, sub_off, depth - 1, room(used, kind))

        # Inverter
        if room(0) >= 0:
            take(0, solve(off, on, 0, "inv"), "inv", lambda sub: [("A", sub)])

        # Two inputs, one of them an item
        for value, cost, node in items:
            if room(cost) < 0:
                continue
            if (value & off) == off:
                take(cost, solve(off, on & value, cost, "nand2"), "nand2", lambda sub: [("A", sub), ("B", node)])
            if not value & on:
                take(cost, solve(off & ~value & mask, on, cost, "nor2"), "nor2", lambda sub: [("A", sub), ("B", node)])
            if not value & off and on & ~value:
                take(cost, solve(on & ~value & mask, off, cost, "ao21"), "ao21",
                     lambda sub: [("A1", sub), ("A2", sub), ("B", node)])
            if depth == 1:
                inverse = mask ^ value
                take(cost, solve((on & inverse) | (off & value), (on & value) | (off & inverse), cost, "xor2"), "xor2",
                     lambda sub: [("A", sub), ("B", node)])

        if depth < self.top and not self.wide:
            return found[0]

        # Three inputs
        count = len(items)
        for first in range(count):
            value_1, cost_1, node_1 = items[first]
            if room(cost_1) < 0:
                continue
            for second in range(first, count):
                value_2, cost_2, node_2 = items[second]
                if room(cost_1 + cost_2) < 0:
                    continue
                product = value_1 & value_2
                if product & off or not product & on:
                    continue
                take(cost_1 + cost_2, solve(on & ~product & mask, off, cost_1 + cost_2, "ao21"), "ao21",
                     lambda sub: [("A1", node_1), ("A2", node_2), ("B", sub)])
        for value_b, cost_b, node_b in items:
            if room(cost_b) < 0 or value_b & off:
                continue
            rest = on & ~value_b & mask
            if not rest:
                continue
            for value_2, cost_2, node_2 in items:
                if room(cost_b + cost_2) < 0 or (value_2 & rest) != rest:
                    continue
                take(cost_b + cost_2, solve(rest, off & value_2, cost_b + cost_2, "ao21"), "ao21",
                     lambda sub: [("A1", sub), ("A2", node_2), ("B", node_b)])

        # Four inputs, A1 built, and the pair (A1, A2) on one built net
        for first in range(count):
            value_1, cost_1, node_1 = items[first]
            if room(cost_1) < 0:
                continue
            need = off & ~value_1 & mask
            partners = [item for item in items if (item[0] & need) == need]
            for second in range(first, count):
                value_2, cost_2, node_2 = items[second]
                if room(cost_1 + cost_2) < 0:
                    continue
                product = value_1 & value_2
                if product & on:
                    continue
                rest = off & ~product & mask
                take(cost_1 + cost_2, solve(rest, on, cost_1 + cost_2, "aoi22"), "aoi22",
                     lambda sub: [("A1", sub), ("A2", sub), ("B1", node_1), ("B2", node_2)])
                for value_a, cost_a, node_a in partners:
                    used = cost_1 + cost_2 + cost_a
                    if room(used) < 0 or (value_a & rest) != rest:
                        continue
                    take(used, solve(rest, on & value_a, used, "aoi22"), "aoi22",
                         lambda sub: [("A1", sub), ("A2", node_a), ("B1", node_1), ("B2", node_2)])
        for first in range(count):
            value_1, cost_1, node_1 = items[first]
            if room(cost_1) < 0:
                continue
            need = off & ~value_1 & mask
            for second in range(first, count):
                value_2, cost_2, node_2 = items[second]
                if room(cost_1 + cost_2) < 0 or (value_2 & need) != need:
                    continue
                either = value_1 | value_2
                take(cost_1 + cost_2, solve(off, on & either, cost_1 + cost_2, "oai22"), "oai22",
                     lambda sub: [("A1", sub), ("A2", sub), ("B1", node_1), ("B2", node_2)])
                for value_a, cost_a, node_a in items:
                    used = cost_1 + cost_2 + cost_a
                    if room(used) < 0 or value_a & either & on:
                        continue
                    take(used, solve(off & ~value_a & mask, on & either, used, "oai22"), "oai22",
                         lambda sub: [("A1", sub), ("A2", node_a), ("B1", node_1), ("B2", node_2)])
        return found[0]


# ----------------------------------------------------------------------------
# Leaf space and sampled patterns
# ----------------------------------------------------------------------------

# The search works on sampled patterns, and every result is then checked on
# all patterns of the leaves; a failing pattern joins the sample
SEARCH_WIDEST = 24
SAMPLE_UNIFORM = 256
SAMPLE_RARE = 2
SEARCH_ROUNDS = 20
SEARCH_STEPS = 80000


class Space:
    def __init__(self, leaves, seed):
        if len(leaves) > SEARCH_WIDEST:
            raise DeriveError(f"the changed registers read {len(leaves)} leaves, more than the {SEARCH_WIDEST} "
                              f"whose every pattern can be checked")
        self.leaves = leaves
        self.exact, self.mask = exhaustive_values(leaves)
        self.size = 1 << len(leaves)
        self.random = random.Random(seed)
        self.patterns = []
        self.seen = set()
        self.add([self.random.randrange(self.size) for _ in range(SAMPLE_UNIFORM)])

    def add(self, indices):
        for index in indices:
            if index not in self.seen:
                self.seen.add(index)
                self.patterns.append(index)
        self.sample_mask = (1 << len(self.patterns)) - 1

    def rare(self, function, count):
        """Patterns from the smaller side of a function and their neighbours, so
        that a wide decode is seen both true and false."""
        ones = function.bit_count()
        if ones == 0 or ones == self.size:
            return []
        side = function if 2 * ones <= self.size else self.mask ^ function
        if side.bit_count() * 16 > self.size:
            return []
        data = side.to_bytes((self.size + 7) // 8, "little")
        places = [match.start() for match in re.finditer(rb"[^\x00]", data)]
        result = []
        for _ in range(count):
            place = self.random.choice(places)
            bits = [bit for bit in range(8) if (data[place] >> bit) & 1]
            index = place * 8 + self.random.choice(bits)
            result.append(index)
            result.extend(index ^ (1 << position) for position in range(len(self.leaves)))
        return result

    def counterexamples(self, difference, count):
        data = difference.to_bytes((self.size + 7) // 8, "little")
        result = []
        for match in re.finditer(rb"[^\x00]", data):
            place = match.start()
            result.extend(place * 8 + bit for bit in range(8) if (data[place] >> bit) & 1)
            if len(result) >= count:
                break
        return result[:count]

    def project(self, function):
        """A function known on every pattern, on the sampled ones."""
        data = function.to_bytes((self.size + 7) // 8, "little")
        value = 0
        for bit, index in enumerate(self.patterns):
            if (data[index >> 3] >> (index & 7)) & 1:
                value |= 1 << bit
        return value


# ----------------------------------------------------------------------------
# Patch derivation
# ----------------------------------------------------------------------------

class Site:
    """A pin whose net the patch replaces: a changed register's data pin, or
    an input of a gate that feeds that register alone."""

    def __init__(self, register, instance, pin, net, on, off, altered):
        self.register = register
        self.instance = instance
        self.pin = pin
        self.net = net
        self.on = on
        self.off = off
        self.altered = altered


class Derivation:
    def __init__(self, before, after, changed, excluded, log, late=frozenset()):
        self.before = before
        self.after = after
        self.changed = changed
        self.excluded = excluded
        self.log = log
        self.late = late
        leaves = set()
        for register in changed:
            leaves |= before.register_support(register) | after.register_support(register)
        self.space = Space(sorted(leaves), 1)
        self.leaf_set = set(self.space.leaves)
        space = self.space
        self.exact_before = {}
        self.exact_after = {}
        self.target = {}
        for register in changed:
            self.target[register] = after.next_state(register, space.exact, space.mask, self.exact_after)
        self.pool_functions()
        self.divisor_functions()
        self.sites = {register: self.register_sites(register) for register in changed}
        self.supports = {}
        self.register_leaves = {register: before.register_support(register) | after.register_support(register)
                                for register in changed}

    # Existing nets over the leaves, one entry for each function. Register
    # outputs count, input ports do not: each port has its input buffer, and
    # its driver outside is not known.
    def pool_functions(self):
        before = self.before
        nets = []
        for net, (instance, _) in before.driver.items():
            if instance.startswith("spare_"):
                continue
            support = before.support(net)
            if support and support <= self.leaf_set and not self.excluded(net):
                nets.append(net)
        for net, leaf in before.leaf.items():
            if leaf.lstrip("~").startswith("reg:") and leaf.lstrip("~")[4:] in before.registers and \
                    leaf.lstrip("~") in self.leaf_set and not self.idle_spare(leaf.lstrip("~")[4:]) and \
                    not self.excluded(net):
                nets.append(net)
        before.evaluate(nets, self.space.exact, self.space.mask, self.exact_before)
        self.functions = {}
        for net in sorted(nets):
            self.functions.setdefault(self.exact_before[net], []).append(net)
        self.log(f"derive: {len(nets)} existing nets over the {len(self.space.leaves)} leaves, "
                 f"{len(self.functions)} functions")

    def idle_spare(self, register):
        return register.startswith("spare_") and register not in self.changed

    # Nets of the revised synthesis that the layout lacks, fanins first
    def divisor_functions(self):
        after = self.after
        order = []
        seen = set()
        for register in self.changed:
            for net in after.data_nets(register).values():
                stack = [(net, False)]
                while stack:
                    current, expanded = stack.pop()
                    if current in seen or after.leaf_id(current) is not None:
                        continue
                    if expanded:
                        seen.add(current)
                        order.append(current)
                        continue
                    stack.append((current, True))
                    stack.extend((source, False) for _, source in after.fanin(current))
        after.evaluate(order, self.space.exact, self.space.mask, self.exact_after)
        self.divisors = []
        known = set(self.functions) | {self.space.mask ^ function for function in self.functions}
        for net in order:
            function = self.exact_after[net]
            if function not in known and function.bit_count() not in (0, self.space.size):
                known.add(function)
                known.add(self.space.mask ^ function)
                self.divisors.append(net)
        self.log(f"derive: {len(order)} nets in the revised cones, {len(self.divisors)} with no equal in the layout")

    # Gates that feed only this register, whose input pins may be rewired
    def register_sites(self, register):
        before = self.before
        outputs = {bit for bit, direction in before.netlist.port_bits().items() if direction == "output"}
        data = before.data_nets(register)
        exclusive = {}
        region = {(register, pin) for pin in data}
        frontier = list(data.values())
        while frontier:
            net = frontier.pop()
            if net not in before.driver or net in outputs:
                continue
            instance, _ = before.driver[net]
            cell = before.cells[before.netlist.instances[instance][0]]
            if cell.sequential or len(cell.outputs) != 1:
                continue
            loads = {(name, pin) for name, pin, _ in before.loads.get(net, [])}
            if not loads or not loads <= region:
                continue
            exclusive[instance] = net
            for pin, source in before.fanin(net):
                region.add((instance, pin))
                frontier.append(source)
        # Nets whose value the new net changes, which the patch must not read
        consumers = {}
        for instance, net in exclusive.items():
            for _, source in before.fanin(net):
                if source in exclusive.values():
                    consumers.setdefault(source, []).append(net)

        def downstream(net):
            result = {net}
            for next_net in consumers.get(net, []):
                result |= downstream(next_net)
            return result

        sites = []
        space = self.space
        target = self.target[register]
        candidates = [(register, pin, net) for pin, net in data.items()]
        for instance, net in exclusive.items():
            candidates.extend((instance, pin, source) for pin, source in before.fanin(net))
        for instance, pin, net in candidates:
            if not before.support(net) and not (instance == register and register.startswith("spare_")):
                continue
            values = []
            for forced in (0, space.mask):
                cache = {key: value for key, value in self.exact_before.items() if key not in exclusive.values()}
                values.append(before.next_state(register, space.exact, space.mask, cache, {(instance, pin): forced}))
            low = space.mask ^ (values[0] ^ target)
            high = space.mask ^ (values[1] ^ target)
            if (low | high) != space.mask:
                continue
            altered = downstream(exclusive[instance]) if instance in exclusive else set()
            sites.append(Site(register, instance, pin, net, high & ~low & space.mask, low & ~high & space.mask,
                              altered))
        self.log(f"derive: {register}: {len(exclusive)} gates feed it alone, {len(sites)} pins where a new net "
                 f"can make the change")
        return sites

    # ------------------------------------------------------------------------
    # Gate trees
    # ------------------------------------------------------------------------

    def evaluate_node(self, node, leaf_value, mask, memo):
        if node in memo:
            return memo[node]
        if node[0] == "net":
            value = leaf_value(node[1])
        else:
            function = KINDS[node[0]]
            value = function({pin: self.evaluate_node(child, leaf_value, mask, memo) for pin, child in node[1]}, mask)
        memo[node] = value
        return value

    def exact_node(self, node):
        return self.evaluate_node(node, lambda function: function, self.space.mask, self.exact_memo)

    def projected_node(self, node):
        return self.evaluate_node(node, lambda function: self.projection[function], self.space.sample_mask,
                                  self.projected_memo)

    def resolve(self, node, items):
        """A search result with its item references replaced by what they stand for."""
        if node[0] == "item":
            return items[node[1]].node
        if node[0] == "net":
            return node
        return (node[0], tuple((pin, self.resolve(child, items)) for pin, child in node[1]))

    @staticmethod
    def gates_of(node, result=None):
        result = {} if result is None else result
        if node[0] != "net" and node not in result:
            for _, child in node[1]:
                Derivation.gates_of(child, result)
            result[node] = len(result)
        return result

    def add_item(self, items, node, cost):
        exact = self.exact_node(node)
        if any(item.exact == exact and item.cost <= cost for item in items):
            return
        items.append(Item(self.projected_node(node), exact, cost, node))

    # ------------------------------------------------------------------------
    # Search rounds
    # ------------------------------------------------------------------------

    def base_items(self, costs):
        items = []
        for function in self.functions:
            items.append(Item(self.projection[function], function, 0, ("net", function)))
        for function in self.functions:
            if self.space.mask ^ function not in self.functions:
                self.add_item(items, ("inv", (("A", ("net", function)),)), costs["inv"])
        return items

    def build_divisors(self, items, failures):
        after = self.after
        built = {}
        for net in self.divisors:
            function = self.exact_after[net]
            search = Search(items, self.space.sample_mask, SEARCH_STEPS)
            on = self.space.project(function)
            result = search.find(on, self.space.sample_mask ^ on, 1, DIVISOR_GATES)
            if result is None:
                # The revised synthesis's own gate over its fanins, with more depth
                local = []
                for _, source in after.fanin(net):
                    for value in (self.exact_after[source], self.space.mask ^ self.exact_after[source]):
                        found = [item for item in items if item.exact == value]
                        if found:
                            local.append(min(found, key=lambda item: item.cost))
                search = Search(local, self.space.sample_mask, SEARCH_STEPS, wide=True)
                result = search.find(on, self.space.sample_mask ^ on, 3, DIVISOR_GATES)
                if result is None:
                    continue
                node = self.resolve(result[1], local)
            else:
                node = self.resolve(result[1], items)
            if self.exact_node(node) != function:
                failures.append(self.exact_node(node) ^ function)
                continue
            built[net] = node
            self.add_item(items, node, len(self.gates_of(node)))
        return built

    def usable(self, function, forbidden):
        return any(net not in forbidden for net in self.functions[function])

    def solve_register(self, register, items, failures, forbidden, read):
        best = None
        for site in self.sites[register]:
            blocked = forbidden | site.altered
            if not all(self.usable(function, blocked) for function in read):
                continue
            allowed = [item for item in items if all(self.usable(function, blocked) for function in item.reads)
                       and self.support_of(item.exact) <= self.register_leaves[register]]
            allowed, late = self.late_items(allowed)
            on = self.space.project(site.on)
            off = self.space.project(site.off)
            search = Search(allowed, self.space.sample_mask, SEARCH_STEPS, late=late)
            # A late leaf at the root leaves the rest of the cone one level
            # less, so the search goes one level deeper
            for depth in (0, 1, 2, 3) if late else (0, 1, 2):
                ceiling = SITE_GATES if best is None else best[0] - 1
                if ceiling < 0:
                    break
                result = search.find(on, off, depth, ceiling)
                if result is not None:
                    node = self.resolve(result[1], allowed)
                    exact = self.exact_node(node)
                    wrong = (site.on & ~exact) | (site.off & exact)
                    if wrong:
                        failures.append(wrong & self.space.mask)
                        break
                    cost = len(self.gates_of(node))
                    if best is None or cost < best[0]:
                        best = (cost, site, node)
        if best is None:
            raise DeriveError(f"no patch of {SITE_GATES} gates or fewer found for {register}")
        for gate in self.gates_of(best[2]):
            self.add_item(items, gate, 0)
        forbidden |= best[1].altered
        read |= reads_of(best[2])
        return best

    def late_items(self, items, root=True):
        """Items without the gates built over a late leaf, and the positions
        of the existing nets over one, which only a cone's root may read."""
        if not self.late:
            return items, ()
        kept = [item for item in items
                if not self.support_of(item.exact) & self.late or (root and item.node[0] == "net")]
        return kept, [index for index, item in enumerate(kept) if self.support_of(item.exact) & self.late]

    def support_of(self, function):
        """Leaves that a function depends on."""
        if function not in self.supports:
            space = self.space
            result = set()
            for position, leaf in enumerate(space.leaves):
                high = space.exact[leaf]
                if ((function & (space.mask ^ high)) << (1 << position)) != (function & high):
                    result.add(leaf)
            self.supports[function] = frozenset(result)
        return self.supports[function]

    def resynthesize(self, node, avoid, others, register, forbidden):
        """The same function as a gate, with the kinds to avoid made dear,
        over the existing nets and the patch's other gates."""
        costs = {kind: AVOID_COST if kind in avoid else 1 for kind in KINDS}
        items = [item for item in self.base_items(costs)
                 if all(self.usable(function, forbidden) for function in item.reads)
                 and self.support_of(item.exact) <= self.register_leaves[register]]
        for other in others:
            self.add_item(items, other, 0)
        target = self.exact_node(node)
        items, late = self.late_items(items, bool(self.support_of(target) & self.late))
        on = self.space.project(target)
        search = Search(items, self.space.sample_mask, SEARCH_STEPS, costs=costs, late=late)
        for depth in (1, 2):
            result = search.find(on, self.space.sample_mask ^ on, depth, REFIT_BUDGET)
            if result is not None:
                new = self.resolve(result[1], items)
                if self.exact_node(new) == target:
                    return new
        return None

    def derive(self):
        """Cheapest patch over both orders of the registers, each register
        taking the gates of those before it as free inputs."""
        orders = list(itertools.permutations(self.changed)) if len(self.changed) <= 3 else [tuple(self.changed)]
        for round_number in range(1, SEARCH_ROUNDS + 1):
            self.projection = {function: self.space.project(function) for function in self.functions}
            self.exact_memo = {}
            self.projected_memo = {}
            failures = []
            items = self.base_items({kind: 1 for kind in KINDS})
            divisors = self.build_divisors(items, failures)
            candidates = []
            for order in orders:
                choice = {}
                order_items = list(items)
                forbidden = set()
                read = set()
                try:
                    for register in order:
                        choice[register] = self.solve_register(register, order_items, failures, forbidden, read)
                except DeriveError:
                    if failures:
                        continue
                    raise
                gates = {}
                for register in order:
                    self.gates_of(choice[register][2], gates)
                candidates.append((len(gates), order, choice))
            self.log(f"derive: search round {round_number}, {len(self.space.patterns)} sampled patterns, "
                     f"{len(divisors)} of {len(self.divisors)} revised nets built, {len(failures)} results "
                     f"failed on the full patterns")
            if not failures and candidates:
                candidates.sort(key=lambda candidate: candidate[0])
                return candidates[0]
            extra = []
            for difference in failures:
                extra.extend(self.space.counterexamples(difference, 8))
            if not extra:
                break
            self.space.add(extra)
        raise DeriveError(f"the gate search found no patch that holds on every pattern in {SEARCH_ROUNDS} rounds")


# Most gates for one net of the revised synthesis, and for one pin's new net
DIVISOR_GATES = 6
SITE_GATES = 12

# Reused nets that may be found too weak before the derivation gives up
WEAK_NETS = 12

# Spare groups within this distance of the changed registers take the patch.
# A gate with no free spare there is made again with its own kinds costing
# more, at most this many times.
FAR_SPARE = 50.0
REFITS = 8
AVOID_COST = 4
REFIT_BUDGET = 8


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

ROTATED = ("E", "W", "FE", "FW")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


class Placement:
    """Cell places of the layout's DEF, as the router sees their boxes."""

    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        self.order = []
        self.boxes = {}
        self.masters = {}
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, re.M):
            name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if not place:
                continue
            self.order.append(name)
            self.masters[name] = master
            if master not in sizes:
                continue
            width, height = (round(value * self.units) for value in sizes[master])
            if place.group(3) in ROTATED:
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            self.boxes[name] = (x, y, x + width, y + height)
        self.ports = {}
        section = text[text.index("\nPINS"):text.index("\nEND PINS")]
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)([^;]*);", section, re.M):
            rest = match.group(3)
            shape = re.search(r"LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if shape and place:
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                if place.group(3) in ("S", "FS", "N", "FN"):
                    if place.group(3) in ("S", "FN"):
                        x0, x1 = -x1, -x0
                    if place.group(3) in ("S", "FS"):
                        y0, y1 = -y1, -y0
                else:
                    x0, y0, x1, y1 = y0, x0, y1, x1
                x, y = int(place.group(1)), int(place.group(2))
                self.ports[plain(match.group(1))] = (x + x0, y + y0, x + x1, y + y1)

    def centre(self, name):
        if name not in self.boxes:
            raise DeriveError(f"no place for {name} in the layout's DEF")
        x0, y0, x1, y1 = self.boxes[name]
        return ((x0 + x1) // 2, (y0 + y1) // 2)

    def port_centre(self, name):
        x0, y0, x1, y1 = self.ports[name]
        return ((x0 + x1) // 2, (y0 + y1) // 2)

    def microns(self, value):
        return value / self.units


# ----------------------------------------------------------------------------
# Patch as a list of edits
# ----------------------------------------------------------------------------

class Gate:
    def __init__(self, name, kind, pins, comment=""):
        self.name = name
        self.kind = kind
        self.pins = pins
        self.comment = comment


class Patch:
    def __init__(self):
        self.gates = []
        self.cuts = []
        self.joins = []

    def nets(self):
        result = []
        for gate in self.gates:
            result.extend(gate.pins.values())
        result.extend(net for _, net in self.joins)
        return list(dict.fromkeys(result))


# ----------------------------------------------------------------------------
# Spare mapping, as the ECO stage makes it
# ----------------------------------------------------------------------------

SPARE_NAME = re.compile(r"^spare_g\d+_(.+)_\d+$")
OUTPUT_PINS = ("Y", "QN")


class Layout:
    """Connections of the layout's netlist with pin directions, and its places."""

    def __init__(self, model, placement):
        self.model = model
        self.placement = placement
        netlist = model.netlist
        self.terms = {}
        for name, (master, pins) in netlist.instances.items():
            cell = model.cells.get(master)
            for pin, bits in pins.items():
                direction = cell.directions.get(pin) if cell else "input"
                for net in bits:
                    self.terms.setdefault(net, []).append((name, pin, direction == "output"))
        self.port_bits = netlist.port_bits()

    def existing_load(self, net, cells, wire_capacitance):
        """Driver, pin load and wire load of a net as it stands, or None where
        a load is not modelled here (a port or a block)."""
        placement = self.placement
        instances = self.model.netlist.instances
        terms = self.terms.get(net, [])
        drivers = [term for term in terms if term[2]]
        if len(drivers) != 1 or net in self.port_bits:
            return None
        points = [placement.centre(drivers[0][0])]
        pin_load = 0.0
        for name, pin, output in terms:
            if output:
                continue
            cell = cells.get(instances[name][0])
            if cell is None or pin not in cell.capacitance or name not in placement.boxes:
                return None
            pin_load += cell.capacitance[pin]
            points.append(placement.centre(name))
        return drivers[0], pin_load, placement.microns(spanning_length(points)) * wire_capacitance

    def reach(self, net, cells, wire_capacitance, spares, spare_pin):
        """Wire that one more gate input can add to a net before its driver
        reaches its limit, and the way from the driver to the nearest spare,
        both in microns."""
        existing = self.existing_load(net, cells, wire_capacitance)
        if existing is None:
            return None
        (driver, pin, _), pin_load, wire_load = existing
        limit = drive_limit(cells[self.model.netlist.instances[driver][0]], pin, SLEW_LIMIT)
        reach = (limit - pin_load - wire_load - spare_pin) / wire_capacitance
        x, y = self.placement.centre(driver)
        nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in spares)
        return reach, self.placement.microns(nearest)

    def tie_net(self, net):
        for name, _, output in self.terms.get(net, []):
            if output and self.model.netlist.instances[name][0].startswith("TIE"):
                return True
        return False

    def free_spares(self, used):
        """Free spares of each kind, in the layout's order."""
        counts = {}
        free = {}
        instances = self.model.netlist.instances
        for name in self.placement.order:
            match = SPARE_NAME.match(name)
            if not match or match.group(1) == "tie" or name not in instances:
                continue
            kind = match.group(1)
            counts[kind] = counts.get(kind, 0) + 1
            master, pins = instances[name]
            cell = self.model.cells[master]
            is_free = name not in used
            for pin in cell.inputs + cell.outputs:
                nets = pins.get(pin, [])
                net = nets[0] if nets else None
                if cell.sequential:
                    if pin == "D" and not self.tie_net(net):
                        is_free = False
                elif pin in cell.inputs:
                    if net is None or not self.tie_net(net):
                        is_free = False
                elif net is not None and len(self.terms.get(net, [])) + (net in self.port_bits) > 1:
                    is_free = False
            if is_free:
                free.setdefault(kind, []).append(name)
        return counts, free


def map_patch(layout, patch, free, counts):
    """Spare of each gate and its distance from the mean place of its pins,
    with the stage's two rounds of placing each gate again."""
    placement = layout.placement
    cut = {(instance, pin) for instance, pin in patch.cuts}
    joins = {}
    for (instance, pin), net in patch.joins:
        joins.setdefault(net, []).append(instance)
    mapped = {}
    distances = {}
    free = {kind: list(names) for kind, names in free.items()}

    def pin_points(gate, pin, net):
        output = pin in OUTPUT_PINS
        points = []
        for instance, instance_pin, is_output in layout.terms.get(net, []):
            if (instance, instance_pin) in cut:
                continue
            if is_output != output:
                points.append(placement.centre(instance))
        direction = layout.port_bits.get(net)
        if direction is not None and (direction == "input") != output:
            points.append(placement.port_centre(net))
        if output:
            points.extend(placement.centre(instance) for instance in joins.get(net, []))
        for other in patch.gates:
            if other.name == gate.name or other.name not in mapped:
                continue
            for other_pin, other_net in other.pins.items():
                if other_net == net and (other_pin in OUTPUT_PINS) != output:
                    points.append(placement.centre(mapped[other.name]))
        return points

    def place(gate):
        points = []
        for pin, net in gate.pins.items():
            points.extend(pin_points(gate, pin, net))
        if not points:
            return False
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        if gate.name in mapped:
            free[gate.kind].append(mapped.pop(gate.name))
        candidates = free.get(gate.kind, [])
        if not candidates:
            if gate.kind in counts:
                reason = f"all {counts[gate.kind]} spares of this kind are in use"
            else:
                reason = "the layout holds no spare of this kind"
            raise DeriveError(f"no free spare of kind {gate.kind} for gate {gate.name}: {reason}")
        best = None
        for spare in candidates:
            sx, sy = placement.centre(spare)
            distance = abs(sx - x) + abs(sy - y)
            if best is None or distance < best[1]:
                best = (spare, distance)
        candidates.remove(best[0])
        mapped[gate.name] = best[0]
        distances[gate.name] = (placement.microns(best[1]), (x, y))
        return True

    pending = list(patch.gates)
    while pending:
        waiting = [gate for gate in pending if not place(gate)]
        if len(waiting) == len(pending):
            raise DeriveError(f"gates {[gate.name for gate in waiting]} share no net with the layout")
        pending = waiting
    for _ in range(2):
        for gate in patch.gates:
            place(gate)
    return mapped, distances


# ----------------------------------------------------------------------------
# Drive check
# ----------------------------------------------------------------------------

# Pin slew limit where Liberty gives none, and the input slew at which a
# driver's limit is read: the limit itself, so that the figure holds for
# every legal input slew
SLEW_LIMIT = 320.0


def interpolate(points, values, where):
    """Piecewise linear value at a point, straight on past either end."""
    if where <= points[0]:
        low = 0
    elif where >= points[-1]:
        low = len(points) - 2
    else:
        low = max(index for index in range(len(points) - 1) if points[index] <= where)
    span = points[low + 1] - points[low]
    return values[low] + (values[low + 1] - values[low]) * (where - points[low]) / span


def load_at_slew(slews, loads, rows, input_slew, slew_limit):
    """Load at which an output transition table reaches the slew limit."""
    column = [interpolate(slews, [row[index] for row in rows], input_slew) for index in range(len(loads))]
    if column[0] >= slew_limit:
        return 0.0
    for index in range(len(loads) - 1):
        if column[index] <= slew_limit <= column[index + 1]:
            return interpolate(column[index:index + 2], loads[index:index + 2], slew_limit)
    return interpolate(column[-2:], loads[-2:], slew_limit)


def drive_limit(cell, pin, slew_limit):
    tables = cell.transitions.get(pin, [])
    if not tables:
        raise DeriveError(f"no output transition tables for {cell.name}/{pin}")
    limit = min(load_at_slew(slews, loads, rows, slew_limit, slew_limit) for slews, loads, rows in tables)
    if pin in cell.max_capacitance:
        limit = min(limit, cell.max_capacitance[pin])
    return limit


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points, in database units.
    It is never shorter than the shortest Steiner tree."""
    if len(points) < 2:
        return 0
    distance = {index: abs(point[0] - points[0][0]) + abs(point[1] - points[0][1])
                for index, point in enumerate(points[1:], 1)}
    total = 0
    while distance:
        index = min(distance, key=distance.get)
        total += distance.pop(index)
        for other in distance:
            step = abs(points[other][0] - points[index][0]) + abs(points[other][1] - points[index][1])
            distance[other] = min(distance[other], step)
    return total


class Drive:
    def __init__(self, net, driver, master, pins, length, pin_load, wire_load, limit, slew_limit):
        self.net = net
        self.driver = driver
        self.master = master
        self.pins = pins
        self.length = length
        self.pin_load = pin_load
        self.wire_load = wire_load
        self.load = pin_load + wire_load
        self.limit = limit
        self.slew_limit = slew_limit
        self.margin = limit - self.load


def chain_nets(layout, patch, mapped):
    """The chain net of each spare flop that the patch takes, by the name
    that the patch gives its output."""
    instances = layout.model.netlist.instances
    return {gate.pins["QN"]: instances[mapped[gate.name]][1]["QN"][0] for gate in patch.gates if gate.kind == "flop"}


def drive_table(layout, patch, mapped, cells, wire_capacitance):
    """Load and drive limit of each net that the patch makes or extends."""
    placement = layout.placement
    instances = layout.model.netlist.instances
    chains = chain_nets(layout, patch, mapped)
    cut = set(patch.cuts)
    drivers = {}
    loads = {}
    for gate in patch.gates:
        master = placement.masters[mapped[gate.name]]
        for pin, net in gate.pins.items():
            entry = (gate.name, mapped[gate.name], master, pin)
            if pin in OUTPUT_PINS:
                drivers[net] = entry
            else:
                loads.setdefault(net, []).append(entry)
    for (instance, pin), net in patch.joins:
        loads.setdefault(net, []).append((instance, instance, instances[instance][0], pin))
    table = []
    for net in patch.nets():
        if net not in loads:
            continue
        if net in drivers:
            driver, driver_place, master, pin = drivers[net]
        else:
            existing = [(name, pin) for name, pin, output in layout.terms.get(net, []) if output]
            if not existing:
                raise DeriveError(f"net {net} has no driver in the layout")
            driver, pin = existing[0]
            driver_place = driver
            master = instances[driver][0]
        points = [placement.centre(driver_place)]
        pin_load = 0.0
        slew_limit = SLEW_LIMIT
        members = []
        for name, pin_name, output in layout.terms.get(chains.get(net, net), []):
            if output or (name, pin_name) in cut:
                continue
            load_cell = cells.get(instances[name][0])
            if load_cell is None or pin_name not in load_cell.capacitance:
                raise DeriveError(f"no pin capacitance for {name}/{pin_name} on net {net}")
            pin_load += load_cell.capacitance[pin_name]
            slew_limit = min(slew_limit, load_cell.max_transition.get(pin_name, SLEW_LIMIT))
            points.append(placement.centre(name))
            members.append(f"{name}/{pin_name}")
        if net in layout.port_bits and layout.port_bits[net] == "output":
            raise DeriveError(f"net {net} drives an output port, whose load is not known here")
        for name, place, load_master, pin_name in loads[net]:
            load_cell = cells[load_master]
            pin_load += load_cell.capacitance[pin_name]
            slew_limit = min(slew_limit, load_cell.max_transition.get(pin_name, SLEW_LIMIT))
            points.append(placement.centre(place))
            members.append(f"{name}/{pin_name}")
        length = placement.microns(spanning_length(points))
        limit = drive_limit(cells[master], pin, slew_limit)
        table.append(Drive(net, driver, master, members, length, pin_load, length * wire_capacitance,
                           limit, slew_limit))
    return table


def wire_capacitance_of(path):
    """Signal wire capacitance per micron of the kit variant's RC set-up."""
    match = re.search(r"set_wire_rc\s+-signal\s+.*-capacitance\s+(\S+)", Path(path).read_text())
    if not match:
        raise DeriveError(f"{path} sets no signal wire capacitance")
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Names and descriptions
# ----------------------------------------------------------------------------

def short_name(register):
    base = register.split("$")[0].split(".")[-1]
    return re.sub(r"\W", "", re.sub(r"\[(\d+)\]", r"\1", base))


class Describer:
    """Functions over the leaves as text, where a function is one product of
    leaves or the inverse of one."""

    def __init__(self, derivation, model):
        self.space = derivation.space
        self.inverted = {}
        for leaf in self.space.leaves:
            if leaf.startswith("reg:"):
                register = leaf[4:]
                master = model.netlist.instances[register][0]
                cell = model.cells[master]
                pins = {pin: 0 for pin in cell.inputs}
                pins["D"] = 1
                self.inverted[leaf] = python_function(cell.next_state)(pins, 1) == 0
        self.widths = bus_widths(model.netlist)

    def literal_text(self, leaf, value):
        name = leaf.split(":", 1)[1]
        if leaf.startswith("reg:"):
            name = name.split("$")[0]
            value ^= self.inverted[leaf]
        return name if value else f"!{name}"

    def product(self, function):
        mask = self.space.mask
        literals = {}
        cube = mask
        for leaf in self.space.leaves:
            variable = self.space.exact[leaf]
            if not function & ~variable & mask:
                literals[leaf] = 1
                cube &= variable
            elif not function & variable:
                literals[leaf] = 0
                cube &= mask ^ variable
        if cube != function:
            return None
        buses = {}
        words = []
        for leaf, value in literals.items():
            match = BUS_BIT.match(leaf)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = value
            else:
                words.append(self.literal_text(leaf, value))

        # Runs of bits of one bus as a field value
        for bus, bits in sorted(buses.items()):
            if len(bits) == self.widths.get(bus):
                number = sum(value << bit for bit, value in bits.items())
                words.insert(0, f"{bus} == 0x{number:0{(len(bits) + 3) // 4}X}")
                continue
            run = []
            for bit in sorted(bits, reverse=True) + [None]:
                if run and (bit is None or bit != run[-1] - 1):
                    if len(run) == 1:
                        words.insert(0, f"{bus}[{run[0]}]" if bits[run[0]] else f"!{bus}[{run[0]}]")
                    else:
                        number = sum(bits[index] << (index - run[-1]) for index in run)
                        words.insert(0, f"{bus}[{run[0]}:{run[-1]}] == 0x{number:X}")
                    run = []
                if bit is not None:
                    run.append(bit)
        return " & ".join(words)


# ----------------------------------------------------------------------------
# Patch from the derivation
# ----------------------------------------------------------------------------

# Simple functions and the spare gates that can make each, so that a gate can
# move to another kind when its own kind has no spare nearby
def simple_function(kind, pins):
    if kind == "inv" or (kind in ("nand2", "nor2") and pins["A"] == pins["B"]):
        return ("not", pins["A"])
    if kind in ("nand2", "nor2"):
        return (kind[:-1], pins["A"], pins["B"])
    if kind in ("aoi22", "oai22") and pins["A1"] == pins["A2"] and pins["B1"] == pins["B2"]:
        if pins["A1"] == pins["B1"]:
            return ("not", pins["A1"])
        return ("nor" if kind == "aoi22" else "nand", pins["A1"], pins["B1"])
    if kind == "ao21" and pins["A1"] == pins["A2"]:
        if pins["A1"] == pins["B"]:
            return ("buf", pins["A1"])
        return ("or", pins["A1"], pins["B"])
    if kind == "buf":
        return ("buf", pins["A"])
    return None


def realizations(function):
    operation, first = function[0], function[1]
    second = function[2] if len(function) > 2 else None
    if operation == "not":
        return [("inv", {"A": first}), ("nand2", {"A": first, "B": first}), ("nor2", {"A": first, "B": first}),
                ("aoi22", {"A1": first, "A2": first, "B1": first, "B2": first}),
                ("oai22", {"A1": first, "A2": first, "B1": first, "B2": first})]
    if operation == "nand":
        return [("nand2", {"A": first, "B": second}), ("oai22", {"A1": first, "A2": first, "B1": second, "B2": second})]
    if operation == "nor":
        return [("nor2", {"A": first, "B": second}), ("aoi22", {"A1": first, "A2": first, "B1": second, "B2": second})]
    if operation == "or":
        return [("ao21", {"A1": first, "A2": first, "B": second}), ("ao21", {"A1": second, "A2": second, "B": first})]
    return [("buf", {"A": first}), ("ao21", {"A1": first, "A2": first, "B": first})]


def node_options(node):
    """Kinds on which a gate of a search result can be made."""
    pins = {pin: child for pin, child in node[1]}
    function = simple_function(node[0], pins)
    if function is None:
        return [node[0]]
    return list(dict.fromkeys(kind for kind, _ in realizations(function)))


def check_kinds(derivation, order, choice, free, counts):
    """Stop when a gate's kind, and every other kind that can make it, has
    no free spare left."""
    for register in order:
        for node in derivation.gates_of(choice[register][2]):
            options = node_options(node)
            if not any(free.get(kind) for kind in options):
                kind = options[0]
                if kind in counts:
                    reason = f"all {counts[kind]} spares of this kind are in use"
                else:
                    reason = "the layout holds no spare of this kind"
                raise DeriveError(f"no free spare of kind {kind} for a gate of {register}: {reason}")


def substitute(node, old, new):
    if node == old:
        return new
    if node[0] == "net":
        return node
    return (node[0], tuple((pin, substitute(child, old, new)) for pin, child in node[1]))


def contains(node, part):
    if node == part:
        return True
    return node[0] != "net" and any(contains(child, part) for _, child in node[1])


def match_gates(options):
    """Largest matching of gates onto spare slots, by augmenting paths.
    Options maps each gate to the slots it may take."""
    owner = {}

    def augment(gate, seen):
        for slot in options[gate]:
            if slot in seen:
                continue
            seen.add(slot)
            if slot not in owner or augment(owner[slot], seen):
                owner[slot] = gate
                return True
        return False

    unmatched = [gate for gate in options if not augment(gate, set())]
    return unmatched, {gate: slot for slot, gate in owner.items()}


def fit_near(derivation, order, choice, near_groups, group_of, reachable, log):
    """Gates re-made on other kinds until every gate of the patch has a
    free spare of a kind it can use, in a group near the registers that
    each net it reads can reach."""
    forbidden = set()
    for register in order:
        forbidden |= choice[register][1].altered

    def unmatched_gates(trial):
        nodes = {}
        for register in order:
            derivation.gates_of(trial[register][2], nodes)
        options = {}
        for node in nodes:
            reads = [child[1] for _, child in node[1] if child[0] == "net"]
            places = [group for group in near_groups if all(reachable(function, group) for function in reads)]
            options[node] = [(group, kind, index) for group in places for kind in node_options(node)
                             for index in range(len(group_of[group].get(kind, [])))]
        unmatched, slots = match_gates(options)
        return nodes, unmatched, slots

    nodes, unmatched, slots = unmatched_gates(choice)
    for _ in range(REFITS):
        if not unmatched:
            break
        contested = {kind for node in unmatched for kind in node_options(node)}
        candidates = sorted((node for node in nodes if contested & set(node_options(node))),
                            key=lambda node: -len(node_options(node)))
        for node in candidates:
            register = next(register for register in order if contains(choice[register][2], node))
            others = [other for other in nodes if not contains(other, node)]
            new = derivation.resynthesize(node, contested, others, register, forbidden)
            if new is None or contains(new, node):
                continue
            trial = {other: (cost, site, substitute(tree, node, new)) for other, (cost, site, tree) in choice.items()}
            trial_nodes, trial_unmatched, trial_slots = unmatched_gates(trial)
            if len(trial_unmatched) < len(unmatched):
                log(f"derive: a {node[0]} gate made again on "
                    f"{', '.join(sorted({gate[0] for gate in derivation.gates_of(new)}))} to fit the near spares")
                choice, nodes, unmatched, slots = trial, trial_nodes, trial_unmatched, trial_slots
                break
        else:
            break
    if unmatched:
        log(f"derive: {len(unmatched)} gates find no free spare of their kinds near the registers")
    return choice, {node: slot[1] for node, slot in slots.items()}


class Build:
    def __init__(self, derivation, choice, order, layout, reach, flops=None):
        self.derivation = derivation
        self.flops = flops or {}
        self.layout = layout
        self.reach = reach
        self.order = order
        self.choice = choice
        self.forbidden = set()
        for register in order:
            self.forbidden |= choice[register][1].altered
        self.node_names = {}
        self.owner = {}
        self.reads = {}
        self.buffers = []
        self.realized = {}
        gates = {}
        for register in order:
            self.derivation.gates_of(choice[register][2], gates)
            for gate in self.derivation.gates_of(choice[register][2]):
                self.owner.setdefault(gate, register)
        counters = {}
        for node in gates:
            register = self.owner[node]
            counters[register] = counters.get(register, 0) + 1
            base = self.flops[register][0] if register in self.flops else short_name(register)
            self.node_names[node] = f"{base}_{counters[register]}"
        self.nodes = list(gates)
        self.assign(None)

    def net_of(self, node, gate_name):
        if node[0] == "net":
            return self.reads[(gate_name, node[1])]
        return f"eco_{self.node_names[node]}"

    def choices(self, function):
        nets = [net for net in self.derivation.functions[function] if net not in self.forbidden]
        if not nets:
            raise DeriveError("a reused function has no net left outside the changed logic")
        return nets

    def assign(self, mapped, skip=None):
        """Existing net for each function that a gate reads: the one whose
        driver is nearest the gate's spare, or the register before mapping."""
        placement = self.layout.placement
        skip = skip or {}
        reads = {}
        for node in self.nodes:
            name = self.node_names[node]
            if mapped and name in mapped:
                anchor = placement.centre(mapped[name])
            else:
                anchor = placement.centre(self.owner[node])
            for _, child in node[1]:
                if child[0] != "net":
                    continue
                candidates = [net for net in self.choices(child[1]) if net not in skip.get((name, child[1]), ())]
                if not candidates:
                    candidates = self.choices(child[1])

                def distance(net):
                    driver = [term[0] for term in self.layout.terms.get(net, []) if term[2]]
                    x, y = placement.centre(driver[0])
                    return (abs(x - anchor[0]) + abs(y - anchor[1]), net)

                reads[(name, child[1])] = min(candidates, key=distance)
        for register in self.order:
            node = self.choice[register][2]
            if node[0] == "net":
                reads[(register, node[1])] = self.choices(node[1])[0]
        self.reads = reads
        self.make_patch()

    def make_patch(self):
        patch = Patch()
        for node in self.nodes:
            name = self.node_names[node]
            pins = {pin: self.net_of(child, name) for pin, child in node[1]}
            pins["Y"] = f"eco_{name}"
            patch.gates.append(Gate(name, node[0], pins))
        for register in self.order:
            _, site, node = self.choice[register]
            patch.cuts.append((site.instance, site.pin))
            patch.joins.append(((site.instance, site.pin), self.net_of(node, register)))

        # A register that stands in a spare flop becomes the patch's flop
        # gate, and the spare's chain net, which the logic reads, its output
        for spare, (name, output, chain) in self.flops.items():
            data = next(net for (instance, pin), net in patch.joins if instance == spare and pin == "D")
            data = output if data == chain else data
            patch.cuts.remove((spare, "D"))
            patch.joins = [(pin, net) for pin, net in patch.joins if pin != (spare, "D")]
            patch.joins = [(pin, output if net == chain else net) for pin, net in patch.joins]
            for gate in patch.gates:
                gate.pins = {pin: output if net == chain else net for pin, net in gate.pins.items()}
            patch.gates.append(Gate(name, "flop", {"D": data, "QN": output}))

        # Buffers: the patch's own loads of a net move behind a spare buffer
        for net, name in self.buffers:
            output = f"eco_{name}"
            for gate in patch.gates:
                for pin, pin_net in gate.pins.items():
                    if pin_net == net and pin not in OUTPUT_PINS:
                        gate.pins[pin] = output
            patch.joins = [(pin, output if pin_net == net else pin_net) for pin, pin_net in patch.joins]
            position = 0
            for index, gate in enumerate(patch.gates):
                if gate.pins.get("Y") == net:
                    position = index + 1
            patch.gates.insert(position, Gate(name, "buf", {"A": net, "Y": output}))

        # Kind chosen for each simple gate
        for gate in patch.gates:
            if gate.name in self.realized:
                output = gate.pins["Y"]
                function = simple_function(gate.kind, gate.pins)
                gate.kind, pins = realizations(function)[self.realized[gate.name]]
                gate.pins = {**pins, "Y": output}

        # The stage maps gates in the patch's order, each on the nearest free
        # spare of its kind, so the gates that read the weakest nets come
        # first and take the spares nearest those nets
        def slack(gate):
            reaches = [self.reach(net) for pin, net in gate.pins.items()
                       if pin not in OUTPUT_PINS and not net.startswith("eco_")]
            return min(reaches, default=float("inf"))

        patch.gates.sort(key=slack)
        self.patch = patch

    def take_kinds(self, kinds):
        """Each simple gate on the kind that the near spares were matched with."""
        for node, kind in kinds.items():
            name = self.node_names[node]
            gate = next(gate for gate in self.patch.gates if gate.name == name)
            function = simple_function(gate.kind, gate.pins)
            if function is None:
                continue
            options = [option for option, (option_kind, _) in enumerate(realizations(function)) if option_kind == kind]
            if options:
                self.realized[name] = options[0]
        self.make_patch()

    def alternatives(self, name):
        gate = next(gate for gate in self.patch.gates if gate.name == name)
        function = simple_function(gate.kind, gate.pins)
        return len(realizations(function)) if function else 0


def patched_netlist(netlist, patch, mapped, masters):
    """The layout's netlist with the patch made on the spares, as the stage
    makes it."""
    result = Netlist.__new__(Netlist)
    result.path = f"{netlist.path} with the patch"
    result.ports = netlist.ports
    result.widths = netlist.widths
    result.instances = dict(netlist.instances)
    for instance, pin in patch.cuts:
        master, pins = result.instances[instance]
        result.instances[instance] = (master, {**pins, pin: []})
    for gate in patch.gates:
        spare = mapped[gate.name]
        master, pins = result.instances[spare]
        result.instances[spare] = (master, {**pins, **{pin: [net] for pin, net in gate.pins.items()}})
    for (instance, pin), net in patch.joins:
        master, pins = result.instances[instance]
        result.instances[instance] = (master, {**pins, pin: [net]})
    return result


# ----------------------------------------------------------------------------
# Mapping and drive rounds
# ----------------------------------------------------------------------------

class WeakNet(Exception):
    def __init__(self, nets):
        super().__init__(", ".join(nets))
        self.nets = nets


def score(build, layout, free, counts, cells, wire_capacitance):
    """Drive misses, their sum and the spares' distances of one patch."""
    mapped, distances = map_patch(layout, build.patch, free, counts)
    table = drive_table(layout, build.patch, mapped, cells, wire_capacitance)
    misses = [row for row in table if row.margin < 0]
    total = sum(distance for distance, _ in distances.values())
    return (len(misses), round(-sum(row.margin for row in misses), 3), round(total, 3)), mapped, distances, table


def settle_reads(build, layout, free, counts, skip):
    for _ in range(4):
        mapped, _ = map_patch(layout, build.patch, free, counts)
        before = dict(build.reads)
        build.assign(mapped, skip)
        if build.reads == before:
            return


def choose_kinds(build, layout, free, counts, cells, wire_capacitance, skip):
    """Each simple gate on the kind that scores best, one gate at a time,
    starting with a kind that has a free spare."""
    for gate in list(build.patch.gates):
        if gate.kind not in free or not free[gate.kind]:
            options = build.alternatives(gate.name)
            for option in range(options):
                build.realized[gate.name] = option
                build.make_patch()
                kind = next(other.kind for other in build.patch.gates if other.name == gate.name)
                if free.get(kind):
                    break
            else:
                build.realized.pop(gate.name, None)
                build.make_patch()
    best = score(build, layout, free, counts, cells, wire_capacitance)[0]
    for _ in range(5):
        better = False
        for gate in list(build.patch.gates):
            current = build.realized.get(gate.name, 0)
            for option in range(build.alternatives(gate.name)):
                if option == current:
                    continue
                build.realized[gate.name] = option
                build.make_patch()
                try:
                    settle_reads(build, layout, free, counts, skip)
                    trial = score(build, layout, free, counts, cells, wire_capacitance)[0]
                except DeriveError:
                    trial = None
                if trial is not None and trial < best:
                    best = trial
                    current = option
                    better = True
                else:
                    build.realized[gate.name] = current
                    build.make_patch()
        settle_reads(build, layout, free, counts, skip)
        if not better:
            break


def settle(build, layout, free, counts, cells, wire_capacitance, log):
    """Map the patch, read each function from the nearest equal net, put
    simple gates on the kinds that map best, and buffer a net over its drive
    limit. A reused net that stays over its limit is returned to the caller,
    which derives the patch again without it."""
    skip = {}
    for _ in range(8):
        settle_reads(build, layout, free, counts, skip)
        choose_kinds(build, layout, free, counts, cells, wire_capacitance, skip)
        _, mapped, distances, table = score(build, layout, free, counts, cells, wire_capacitance)
        failing = [row for row in table if row.margin < 0]
        if not failing:
            return mapped, distances, table
        changed = False
        weak = []
        gate_names = {gate.name for gate in build.patch.gates}
        for row in failing:
            log(f"derive: net {row.net} carries {row.load:.2f} fF ({len(row.pins)} pins, {row.length:.1f} um) "
                f"against a limit of {row.limit:.2f} fF")
            if row.driver not in gate_names:
                # Another net with the same function first
                readers = [key for key, net in build.reads.items() if net == row.net and key[0] in gate_names]
                options = [key for key in readers
                           if len([net for net in build.choices(key[1]) if net not in skip.get(key, ())]) > 1]
                if options:
                    for key in options:
                        skip.setdefault(key, set()).add(row.net)
                    changed = True
                    continue
            if any(net == row.net for net, _ in build.buffers) or row.master.startswith("BUF"):
                if row.driver in gate_names:
                    raise DeriveError(f"net {row.net} cannot be driven within its limit: {row.load:.2f} fF on "
                                      f"{row.driver} ({row.master}), limit {row.limit:.2f} fF even with a buffer")
                weak.append(row.net)
                continue
            if row.driver in gate_names:
                base = row.driver
            else:
                base = next(gate.name for gate in build.patch.gates if row.net in gate.pins.values())
            taken = {name for _, name in build.buffers}
            name = next(f"{base}_drive{suffix}" for suffix in [""] + [f"_{index}" for index in range(2, 99)]
                        if f"{base}_drive{suffix}" not in taken)
            build.buffers.append((row.net, name))
            changed = True
        if weak:
            raise WeakNet(weak)
        build.make_patch()
        if not changed:
            break
    raise DeriveError("the drive check did not settle in eight rounds")


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

RULE = "# " + "-" * 76


def rule_title(title):
    return [RULE, f"# {title}", RULE]


def write_patch(path, build, describer, touched, sources, revision, adopted):
    derivation = build.derivation
    lines = [RULE, f"# metal.patch   Revision {revision} of the cluster on spare cells", RULE, ""]
    lines.append("# Derived by flow/eco_derive.py from")
    for source in sources:
        lines.append(f"#   {source}")
    lines.append("# Rerun the derivation rather than editing this file.")
    lines.append("")
    standing = {spare: register for register, (spare, _, _, _) in adopted.items()}
    for register in build.order:
        _, site, node = build.choice[register]
        lines.append(f"# {register}" + (f", standing for {standing[register]}" if register in standing else ""))
        lines.append(f"#   new net on {site.instance}/{site.pin}, {len(derivation.gates_of(node))} gates")
    lines.append("")
    lines.extend(rule_title("Gates"))
    lines.append("")
    width = max(len(gate.name) for gate in build.patch.gates) if build.patch.gates else 0
    exact = {f"eco_{name}": derivation.exact_node(node) for node, name in build.node_names.items()}
    roles = {net: f"new net of {instance}/{pin}" for (instance, pin), net in build.patch.joins}
    for gate in build.patch.gates:
        output = gate.pins.get("Y") or gate.pins["QN"]
        text = describer.product(exact[output]) if output in exact else None
        if gate.kind == "flop":
            register = next(register for register in adopted if short_name(register) == gate.name)
            lines.append(f"# spare flop standing for {register}")
        elif output in roles:
            lines.append(f"# {roles[output]}")
        elif text:
            lines.append(f"# {text}")
        elif output not in exact:
            lines.append("# buffer for the drive limit")
        pins = "  ".join(f"{pin}={net}" for pin, net in gate.pins.items())
        lines.append(f"gate  {gate.name:<{width}}  {gate.kind:<5}  {pins}")
    lines.append("")
    lines.extend(rule_title("Rewired pins"))
    lines.append("")
    for (instance, pin), net in build.patch.joins:
        lines.append(f"cut      pin  {instance}/{pin}")
        lines.append(f"connect  {instance}/{pin}  {net}")
    lines.append("")
    lines.extend(rule_title("Nets the stage routes again, as predicted"))
    lines.append("")
    for net in touched:
        lines.append(f"#   {net}")
    Path(path).write_text("\n".join(lines) + "\n")


def touched_nets(layout, build, mapped):
    """Patch nets, the tie nets of the spares that it takes and the nets
    that its cuts leave."""
    instances = layout.model.netlist.instances
    chains = chain_nets(layout, build.patch, mapped)
    result = {chains.get(net, net) for net in build.patch.nets()}
    for instance, pin in build.patch.cuts:
        result.update(instances[instance][1].get(pin, []))
    for gate in build.patch.gates:
        _, pins = instances[mapped[gate.name]]
        for pin in gate.pins:
            result.update(pins.get(pin, []))
    return sorted(result)


def wrapped(text):
    return ["  " + line for line in textwrap.wrap(text, 98)]


def table_lines(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    result = ["  ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip()]
    result.append("  ".join("-" * width for width in widths))
    for row in rows:
        result.append("  ".join(f"{value:<{width}}" for value, width in zip(row, widths)).rstrip())
    return result


def write_report(path, context):
    build = context["build"]
    derivation = build.derivation
    describer = context["describer"]
    placement = context["layout"].placement
    lines = [f"derive.rpt   Metal patch of revision {context['revision']}, derived from its synthesis", ""]

    lines += ["1 Inputs", ""]
    for label, value in context["inputs"]:
        lines.append(f"  {label:<28} {value}")
    lines.append("")

    lines += ["2 Register comparison", ""]
    comparison = context["comparison"]
    exhaustive = sum(1 for result in comparison if result.method == "exhaustive")
    spares = sum(1 for name in context["layout_only"] if name.startswith("spare_"))
    adopted = context["adopted"]
    alone = "none is in the revised synthesis alone" if not adopted else \
        f"{len(adopted)} in the revised synthesis alone, each standing in a spare flop as given after the table"
    lines += wrapped(f"{len(comparison)} registers are in both netlists, matched by instance name. Each next "
                     f"state is compared with the scan enable low: {exhaustive} on every pattern of their leaves "
                     f"(at most {EXHAUSTIVE_LEAVES}), which proves them, and {len(comparison) - exhaustive} on "
                     f"{RANDOM_PATTERNS} random patterns only. {len(context['layout_only'])} registers are in the "
                     f"layout alone ({spares} spare flops), {alone}. The registers below changed.")
    lines.append("")
    rows = [(result.register, result.leaves, result.method, pattern_text(result.example, context["widths"]))
            for result in comparison if result.changed]
    lines += ["  " + line for line in table_lines(("register", "leaves", "method", "a pattern that differs"), rows)]
    lines.append("")
    if adopted:
        lines += wrapped("An added register takes the free spare flop nearest the mean place of the layout's "
                         "registers that it reads and that read it, and is compared under the spare's name. The "
                         "spare keeps its clock, scan enable and place in its chain, so only its data pin is "
                         "rewired, and its QN net, which the next flop of the chain also reads, serves the patch.")
        lines.append("")
        rows = [(register, spare, around, f"{distance:.2f}")
                for register, (spare, distance, around, _) in adopted.items()]
        lines += ["  " + line for line in table_lines(("added register", "spare flop", "registers around",
                                                       "distance_um"), rows)]
        lines.append("")

    lines += ["3 Changed logic", ""]
    gates = len(build.patch.gates)
    buffers = len(build.buffers)
    role = "is a buffer" if buffers == 1 else "are buffers"
    lines += wrapped(f"Each register takes a new net on one pin, made by the gates of its cone below. A gate "
                     f"that two cones share is made once, and the patch holds {gates} gates, of which {buffers} "
                     f"{role} for the drive limit.")
    lines.append("")
    rows = []
    for register in build.order:
        _, site, node = build.choice[register]
        rows.append((register, f"{site.instance}/{site.pin}", site.net, len(derivation.gates_of(node))))
    lines += ["  " + line for line in table_lines(("register", "rewired pin", "old net", "gates in cone"), rows)]
    lines.append("")
    for register, check in context["register_checks"]:
        lines.append(f"  {register}: patched next state {check}")
    lines.append(f"  Patched netlist against the revised synthesis: {context['final_check']}")
    lines.append("")

    lines += ["4 Reused nets", ""]
    lines += wrapped("Each net's truth table was taken on every pattern of its own leaves, so the function that "
                     "the patch assumes for it is proved. Nets with one truth table can replace each other, and "
                     "the patch reads the one whose driver lies nearest its gate. The last column names the nets "
                     "of the revised synthesis with the same truth table.")
    lines.append("")
    roles = {choice[1].net: f"old net of {choice[1].instance}/{choice[1].pin}" for choice in build.choice.values()}
    rows = []
    for net, function in context["reused"]:
        driver = [term for term in context["layout"].terms.get(net, []) if term[2]][0]
        leaves = len(derivation.support_of(function))
        equal = [other for other in derivation.functions[function] if other != net]
        text = describer.product(function) or describer.product(derivation.space.mask ^ function)
        if text and not describer.product(function):
            text = f"!({text})"
        rows.append((net, f"{driver[0]}/{driver[1]}", text or roles.get(net, f"{leaves} leaves"),
                     f"2^{leaves}", ", ".join(equal) or "-", ", ".join(context["revised_nets"].get(function, []))
                     or "-"))
    lines += ["  " + line for line in table_lines(
        ("net", "driver", "function", "patterns", "equal nets", "revised nets"), rows)]
    lines.append("")

    lines += ["5 Gates and predicted spares", ""]
    rows = []
    for gate in build.patch.gates:
        spare = context["mapped"][gate.name]
        distance, _ = context["distances"][gate.name]
        x, y = placement.centre(spare)
        rows.append((gate.name, gate.kind, gate.pins.get("Y") or gate.pins["QN"], spare, placement.masters[spare],
                     f"{placement.microns(x):.2f},{placement.microns(y):.2f}", f"{distance:.2f}"))
    lines += ["  " + line for line in table_lines(
        ("gate", "kind", "output", "spare", "master", "place_um", "distance_um"), rows)]
    lines.append("")
    for note in context["mapping_notes"]:
        lines.append(f"  {note}")
    if context["mapping_notes"]:
        lines.append("")

    lines += ["6 Drive check", ""]
    lines += wrapped(f"Each net that the patch makes or extends is checked. Its load is the pin capacitance plus "
                     f"{context['wire_capacitance']:.4f} fF/um of wire over a rectilinear spanning tree through "
                     f"the cell centres, which is never shorter than the shortest Steiner tree. The limit is the "
                     f"load at which the driver's slowest arc reaches the pins' {SLEW_LIMIT:.0f} ps slew limit "
                     f"at SS with a {SLEW_LIMIT:.0f} ps input slew, or its Liberty capacitance limit where that "
                     f"is lower.")
    lines.append("")
    chains = context["chains"]
    if chains:
        lines += wrapped("A spare flop's output is given by its chain net, which the stage keeps and which the "
                         "patch names " + ", ".join(f"{name} for {chain}" for name, chain in chains.items()) + ".")
        lines.append("")
    rows = []
    for row in context["drive"]:
        rows.append((chains.get(row.net, row.net), row.driver, row.master, len(row.pins), f"{row.length:.1f}",
                     f"{row.pin_load:.2f}", f"{row.wire_load:.2f}", f"{row.load:.2f}", f"{row.limit:.2f}",
                     f"{row.margin:.2f}"))
    lines += ["  " + line for line in table_lines(
        ("net", "driver", "master", "loads", "length_um", "pins_fF", "wire_fF", "load_fF", "limit_fF", "margin_fF"),
        rows)]
    lines.append("")

    lines += ["7 Nets the stage routes again", ""]
    lines += wrapped(f"{len(context['touched'])} nets: the patch's nets, the tie nets of the spares it takes and "
                     f"the nets its cuts leave.")
    for net in context["touched"]:
        lines.append(f"    {net}")
    lines.append("")

    lines += ["8 Limits", ""]
    for note in context["limits"]:
        lines += wrapped(note)
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def read_used(path):
    used = set()
    if path:
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].split()
            used.update(words)
    return used


def bus_widths(netlist):
    widths = {}
    for bit in netlist.port_bits():
        match = re.match(r"(.+)\[(\d+)\]$", bit)
        if match:
            widths[match.group(1)] = widths.get(match.group(1), 0) + 1
    return widths


class Fitting:
    """The spare groups near the changed registers, and how far each reused
    net can reach."""

    def __init__(self, layout, changed, free, cells, wire_capacitance, log):
        self.layout = layout
        self.placement = layout.placement
        self.cells = cells
        self.wire_capacitance = wire_capacitance
        gates = [name for kind, names in free.items() if kind != "flop" for name in names]
        self.spares = [self.placement.centre(name) for name in gates]
        self.spare_pin = max(max(cells[self.placement.masters[name]].capacitance.values()) for name in gates)
        self.reaches = {}
        self.weak = []
        self.groups = {}
        for kind, names in free.items():
            for name in names:
                self.groups.setdefault(name.split("_")[1], {}).setdefault(kind, []).append(name)
        registers = [self.placement.centre(register) for register in changed]

        def nearest(group):
            return min(self.distance(self.centre(group), place) for place in registers)

        self.near = sorted((group for group in self.groups if nearest(group) <= FAR_SPARE), key=nearest)
        log(f"derive: spare groups within {FAR_SPARE:.0f} um of the changed registers: {', '.join(self.near)}")

    def centre(self, group):
        places = [self.placement.centre(name) for names in self.groups[group].values() for name in names]
        return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))

    def distance(self, first, second):
        return self.placement.microns(abs(first[0] - second[0]) + abs(first[1] - second[1]))

    def excluded(self, net):
        """A net the patch does not read: one whose loads are not modelled
        here, one that cannot reach the nearest spare, or one found too weak
        in an earlier round."""
        if net in self.weak:
            return True
        if net not in self.reaches:
            self.reaches[net] = self.layout.reach(net, self.cells, self.wire_capacitance, self.spares,
                                                  self.spare_pin)
        return self.reaches[net] is None or self.reaches[net][0] < self.reaches[net][1]

    def reach(self, net):
        return self.reaches[net][0] if self.reaches.get(net) else float("inf")

    def reachable(self, nets, group):
        centre = self.centre(group)
        for net in nets:
            driver = [term[0] for term in self.layout.terms.get(net, []) if term[2]]
            if self.reaches.get(net) and self.reaches[net][0] >= self.distance(self.placement.centre(driver[0]),
                                                                              centre):
                return True
        return False


def late_leaves(before, after, changed, placement, distance):
    """Register leaves that lie farther than the distance from a changed
    register, whose wires leave little of the cycle."""
    result = set()
    if distance is None:
        return frozenset()
    for register in changed:
        if register not in placement.boxes:
            continue
        for leaf in before.register_support(register) | after.register_support(register):
            source = leaf[4:] if leaf.startswith("reg:") else None
            if source in placement.boxes and \
                    placement.microns(distance_to(placement.centre(source), placement.centre(register))) > distance:
                result.add(leaf)
    return frozenset(result)


def derive_patch(before, after, changed, layout, cells, free, counts, wire_capacitance, log, flops=None,
                 late_distance=None):
    """Logic, mapping and drive. A reused net that no spare can load within
    its drive limit leaves the pool, and the logic is derived again."""
    fitting = Fitting(layout, changed, free, cells, wire_capacitance, log)
    late = late_leaves(before, after, changed, layout.placement, late_distance)
    if late:
        log(f"derive: late leaves, read by the root gate of a cone only: {', '.join(sorted(late))}")
    while True:
        derivation = Derivation(before, after, changed, fitting.excluded, log, late)
        space = derivation.space
        functions = list(derivation.functions) + [derivation.exact_after[net] for net in derivation.divisors]
        functions += list(derivation.target.values())
        for register in changed:
            for site in derivation.sites[register]:
                functions += [site.on, site.off]
        extra = []
        for function in functions:
            extra.extend(space.rare(function, SAMPLE_RARE))
        space.add(extra)
        total, order, choice = derivation.derive()
        log(f"derive: {total} gates, rewiring "
            f"{', '.join(f'{choice[register][1].instance}/{choice[register][1].pin}' for register in order)}")

        check_kinds(derivation, order, choice, free, counts)
        choice, kinds = fit_near(derivation, order, choice, fitting.near, fitting.groups,
                                 lambda function, group: fitting.reachable(derivation.functions[function], group),
                                 log)
        build = Build(derivation, choice, order, layout, fitting.reach, flops)
        build.take_kinds(kinds)
        try:
            mapped, distances, drive = settle(build, layout, free, counts, cells, wire_capacitance, log)
            return derivation, build, mapped, distances, drive
        except WeakNet as weak:
            if len(fitting.weak) + len(weak.nets) > WEAK_NETS:
                raise DeriveError(f"{len(fitting.weak)} reused nets were too weak to load from a spare, and now "
                                  f"{', '.join(weak.nets)} too")
            fitting.weak.extend(weak.nets)
            log(f"derive: {', '.join(weak.nets)} cannot load a spare within the limit, derived again without them")


def reused_nets(derivation, build):
    result = []
    reads = [net for gate in build.patch.gates for pin, net in gate.pins.items() if pin not in OUTPUT_PINS]
    reads += [net for _, net in build.patch.joins]
    for net in reads:
        if net.startswith("eco_"):
            continue
        function = next(function for function, nets in derivation.functions.items() if net in nets)
        if (net, function) not in result:
            result.append((net, function))
    return result


def adopt_spare_flops(missing, after, placement, free, clock, log):
    """A spare flop for each register that the revised synthesis adds, the
    free one nearest the registers that it reads and that read it. The
    spare flops are clocked by the core clock ahead of every clock gate, so
    an added register must be clocked by that port directly."""
    adopted = {}
    for register in missing:
        master, pins = after.netlist.instances[register]
        cell = after.cells[master]
        net = pins.get(cell.clocked_on, [None])[0] if cell.clocked_on else None
        if cell.latch or net != clock:
            raise DeriveError(f"register {register} of the revised synthesis is not in the layout and is clocked by "
                              f"{net or 'no clock pin'}; a spare flop can stand in only for a register clocked by "
                              f"{clock} ahead of every clock gate")
        leaf = f"reg:{register}"
        related = [name[4:] for name in after.register_support(register) if name.startswith("reg:")]
        related += [other for other in after.registers if other != register and leaf in after.register_support(other)]
        places = [placement.centre(name) for name in sorted(set(related)) if name in placement.boxes]
        candidates = free.get("flop", [])
        if not places or not candidates:
            raise DeriveError(f"register {register}: " + ("no free spare flop" if not candidates else
                                                          "no register of the layout reads it or is read by it"))
        x = sum(point[0] for point in places) // len(places)
        y = sum(point[1] for point in places) // len(places)
        spare = min(candidates, key=lambda name: distance_to(placement.centre(name), (x, y)))
        candidates.remove(spare)
        distance = placement.microns(distance_to(placement.centre(spare), (x, y)))
        adopted[register] = (spare, distance, len(places), (x, y))
        log(f"derive: added register {register} takes spare flop {spare}, {distance:.2f} um from the mean place "
            f"of the {len(places)} registers around it")
    return adopted


def derive(arguments, log):
    started = time.time()
    before_netlist = Netlist(arguments.layout)
    after_netlist = Netlist(arguments.revised)
    masters = {master for master, _ in before_netlist.instances.values()}
    masters |= {master for master, _ in after_netlist.instances.values()}
    cells = read_liberty(arguments.liberty, masters)
    before = Model(before_netlist, cells, "layout")
    after = Model(after_netlist, cells, "revised")
    log(f"derive: {len(before_netlist.instances)} layout instances, {len(after_netlist.instances)} revised "
        f"instances, {len(cells)} Liberty cells")

    # Registers
    comparison, missing = compare_registers(before, after, log)
    adopted = {}
    placement = None
    if missing:
        if arguments.compare_only:
            raise DeriveError(f"{len(missing)} registers of the revised synthesis are not in the layout "
                              f"({', '.join(missing[:4])})")
        placement = Placement(arguments.def_file, read_lef_sizes(arguments.lef))
        _, free = Layout(before, placement).free_spares(read_used(arguments.used))
        adopted = adopt_spare_flops(missing, after, placement, free, arguments.clock, log)

        # The revised register takes the spare's name, so that both netlists
        # read the same leaf for it
        for register, (spare, _, _, _) in adopted.items():
            after_netlist.instances[spare] = after_netlist.instances.pop(register)
        after = Model(after_netlist, cells, "revised")
        comparison, missing = compare_registers(before, after, log)
    changed = [result.register for result in comparison if result.changed]
    for result in comparison:
        if result.changed:
            log(f"derive: changed {result.register} ({result.leaves} leaves, {result.method})")
    log(f"derive: {len(changed)} registers changed")
    if arguments.compare_only:
        return 0
    if not changed:
        raise DeriveError("no register changed, so there is nothing to patch")

    # Patch
    placement = placement or Placement(arguments.def_file, read_lef_sizes(arguments.lef))
    layout = Layout(before, placement)
    counts, free = layout.free_spares(read_used(arguments.used))
    for kind in sorted(counts):
        log(f"derive: spare {kind}, {counts[kind]} placed, {len(free.get(kind, []))} free")
    wire_capacitance = wire_capacitance_of(arguments.rc)

    # The stage maps a flop gate like any other, so a spare flop that it
    # would not take is exchanged for the one it takes, and the patch
    # derived again
    for _ in range(4):
        flops = {spare: (short_name(register), f"eco_{short_name(register)}_n",
                         before_netlist.instances[spare][1]["QN"][0])
                 for register, (spare, _, _, _) in adopted.items()}
        derivation, build, mapped, distances, drive = derive_patch(before, after, changed, layout, cells, free,
                                                                   counts, wire_capacitance, log, flops,
                                                                   arguments.late_distance)
        moved = {register: mapped[flops[spare][0]] for register, (spare, _, _, _) in adopted.items()
                 if mapped[flops[spare][0]] != spare}
        if not moved:
            break
        for register, spare in moved.items():
            old, _, around, anchor = adopted[register]
            log(f"derive: the stage maps {register} on {spare}, not {old}; derived again with {spare}")
            after_netlist.instances[spare] = after_netlist.instances.pop(old)
            adopted[register] = (spare, placement.microns(distance_to(placement.centre(spare), anchor)), around,
                                 anchor)
        after = Model(after_netlist, cells, "revised")
        comparison, _ = compare_registers(before, after, log)
        changed = [result.register for result in comparison if result.changed]
    else:
        raise DeriveError("the spare flops that the stage takes did not settle in four rounds")

    # Patched netlist against the revised synthesis
    patched = Model(patched_netlist(before_netlist, build.patch, mapped, placement.masters), cells, "patched")
    final, _ = compare_registers(patched, after, log, set(changed))
    differing = [result.register for result in final if result.changed]
    if differing:
        raise DeriveError(f"the patched netlist still differs from the revised synthesis at {differing}")
    register_checks = []
    for register in build.order:
        result = next(result for result in final if result.register == register)
        register_checks.append((register, f"equal to the revision's, {result.method} over {result.leaves} leaves"))

    # Reports
    revised_nets = {}
    for net, function in derivation.exact_after.items():
        if after.leaf_id(net) is None and function in derivation.functions:
            revised_nets.setdefault(function, []).append(net)
    touched = touched_nets(layout, build, mapped)
    mapping_notes = []
    for gate in build.patch.gates:
        _, mean = distances[gate.name]
        taken = distance_to(placement.centre(mapped[gate.name]), mean)
        ties = [spare for spare in free.get(gate.kind, [])
                if spare != mapped[gate.name] and distance_to(placement.centre(spare), mean) == taken]
        if ties:
            mapping_notes.append(f"{gate.name}: {', '.join(ties)} lie as near as {mapped[gate.name]}; the stage "
                                 f"takes the first in its own order")
    random_count = sum(1 for result in final if result.method == "random")
    limits = [
        f"{random_count} registers read more than {EXHAUSTIVE_LEAVES} leaves and were compared on "
        f"{RANDOM_PATTERNS} random patterns only, in both comparisons; the sign-off equivalence check covers them.",
        "The scan enable is held low and the scan input left out, so scan paths are not compared.",
        "Loads are estimates from cell centres; the routed wire and the real input slews will differ.",
        "Spares at equal distance are taken in the DEF's order, which may differ from the database's.",
    ]
    context = {
        "build": build, "describer": Describer(derivation, before), "layout": layout, "comparison": comparison,
        "widths": bus_widths(before_netlist), "adopted": adopted, "revision": arguments.revision,
        "chains": chain_nets(layout, build.patch, mapped),
        "layout_only": sorted(set(before.registers) - set(after.registers)),
        "register_checks": register_checks, "final_check": f"{len(final)} registers, none differs",
        "reused": reused_nets(derivation, build), "revised_nets": revised_nets, "mapped": mapped,
        "distances": distances, "mapping_notes": mapping_notes, "drive": drive,
        "wire_capacitance": wire_capacitance, "touched": touched, "limits": limits,
        "inputs": [("layout netlist", arguments.layout), ("layout DEF", arguments.def_file),
                   ("revised synthesis", arguments.revised), ("Liberty files", len(arguments.liberty)),
                   ("cell LEFs", len(arguments.lef)), ("wire RC", arguments.rc),
                   ("wire capacitance", f"{wire_capacitance:.4f} fF/um"),
                   ("spares taken before", arguments.used or "none")],
    }
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    write_patch(folder / "metal.patch", build, context["describer"], touched,
                [arguments.revised, arguments.layout, arguments.def_file], arguments.revision, adopted)
    write_report(folder / "derive.rpt", context)
    (folder / "touched_estimate.txt").write_text("\n".join(touched) + "\n")
    for row in drive:
        log(f"derive: net {row.net:<24} load {row.load:6.2f} fF, limit {row.limit:6.2f} fF, margin {row.margin:6.2f}")
    log(f"derive: {len(build.patch.gates)} gates, {len(touched)} nets to route again, written to {folder} in "
        f"{time.time() - started:.0f} s")
    return 0


def distance_to(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description="derive a metal patch from a revised synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the layout that is taped out")
    parser.add_argument("--def", dest="def_file", help="DEF of that layout")
    parser.add_argument("--revised", required=True, help="synthesis of the revised RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--rc", help="the kit variant's layer and wire RC set-up")
    parser.add_argument("--used", help="spare instances that an earlier patch has taken")
    parser.add_argument("--folder", help="folder for metal.patch, derive.rpt and touched_estimate.txt")
    parser.add_argument("--compare-only", action="store_true", help="compare the registers and stop")
    parser.add_argument("--revision", default="B", help="revision letter for the titles of the outputs")
    parser.add_argument("--clock", default="clk", help="port that clocks the spare flops")
    parser.add_argument("--late-distance", type=float,
                        help="microns beyond which a register leaf counts as late and is read by a root gate only")
    arguments = parser.parse_args()
    if not arguments.compare_only and not (arguments.def_file and arguments.rc and arguments.folder and arguments.lef):
        parser.error("--def, --lef, --rc and --folder are needed to derive a patch")
    try:
        return derive(arguments, lambda text: print(text, flush=True))
    except DeriveError as error:
        print(f"derive: {error}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
