#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_reach.py   Distance from every cell to free spares
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

from layout_files import LayoutError, is_block, is_physical_only, read_def, read_lefs

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")

# Masters of each kind; the group's two inverters count as one kind
KINDS = {
    "inv":   {"INVx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R"},
    "nand2": {"NAND2xp5_ASAP7_75t_R"},
    "nor2":  {"NOR2xp67_ASAP7_75t_R"},
    "aoi22": {"AOI22xp5_ASAP7_75t_R"},
    "oai22": {"OAI22xp5_ASAP7_75t_R"},
    "ao21":  {"AO21x1_ASAP7_75t_R"},
    "xor2":  {"XOR2xp5_ASAP7_75t_R"},
    "buf":   {"BUFx4_ASAP7_75t_R"},
    "flop":  {"SDFHx1_ASAP7_75t_R"},
}
TIE_CELL = re.compile(r"^TIE(LO|HI)")
FLOP_DATA = "D"
FLOP_OUTPUT = "QN"
CHAIN_INPUT = "SI"

# Hold buffers and inverters can stand in a scan chain between two flops
CHAIN_CELL = re.compile(r"^(BUF|HB|INV)")
CHAIN_DEPTH = 8

# Pin names that are outputs where a LEF gives no direction
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def is_output(master, pin):
    direction = master.pins.get(pin, "")
    return direction == "OUTPUT" or (direction == "" and pin in OUTPUT_PINS)


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.master_of = {name: master for name, master, _ in layout.components}
        self.pins = {}
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                self.pins.setdefault(instance, {})[pin] = net

    def centre(self, name):
        x, y, orient = self.layout.places[name]
        master = self.masters[self.master_of[name]]
        width, height = master.width, master.height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.layout.units + width / 2, y / self.layout.units + height / 2

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def is_tie_net(self, net):
        return net is not None and any(
            instance != "PIN" and TIE_CELL.match(self.master_of.get(instance, ""))
            for instance, _ in self.layout.nets.get(net, []))

    def loads(self, net, driver):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if (instance, pin) != driver]

    def chain_only(self, net, driver, depth=0):
        """The net reaches nothing but scan inputs and ports, through chain buffers."""
        if depth > CHAIN_DEPTH:
            return False
        for instance, pin in self.loads(net, driver):
            if instance == "PIN" or pin == CHAIN_INPUT:
                continue
            name = self.master_of.get(instance, "")
            if not CHAIN_CELL.match(name) or name not in self.masters:
                return False
            for output in self.pins.get(instance, {}):
                if is_output(self.masters[name], output):
                    if not self.chain_only(self.net(instance, output), (instance, output), depth + 1):
                        return False
        return True

    def is_free(self, name, kind):
        """Inputs (a flop's D) on tie nets, and no load but the scan chain."""
        master = self.masters[self.master_of[name]]
        if kind == "flop":
            output = self.net(name, FLOP_OUTPUT)
            return (self.is_tie_net(self.net(name, FLOP_DATA))
                    and (output is None or self.chain_only(output, (name, FLOP_OUTPUT))))
        for pin, direction in master.pins.items():
            if direction == "INOUT" or pin in ("VDD", "VSS"):
                continue
            net = self.net(name, pin)
            if is_output(master, pin):
                if net is not None and self.loads(net, (name, pin)):
                    return False
            elif not self.is_tie_net(net):
                return False
        return True


def percentile(values, share):
    """Nearest-rank percentile."""
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def reach(path, limit, masters, problems):
    layout = read_def(path, connections=True)
    design = layout.design
    netlist = Netlist(layout, masters)
    missing = sorted({master for _, master, _ in layout.components if master not in masters})
    if missing:
        problems.append(f"{design}: no LEF for {', '.join(missing[:5])}")
        return

    # Spares by kind, and which of them are free
    free = {kind: [] for kind in KINDS}
    totals = {kind: 0 for kind in KINDS}
    groups = set()
    for name, master, status in layout.components:
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        kind = match.group(2)
        if kind not in KINDS:
            problems.append(f"{design}: {name} is of no known spare kind")
            continue
        if master not in KINDS[kind]:
            problems.append(f"{design}: {name} is {master}, not a {kind} spare")
            continue
        if name not in layout.places:
            problems.append(f"{design}: {name} is not placed ({status})")
            continue
        groups.add(match.group(1))
        totals[kind] += 1
        if netlist.is_free(name, kind):
            free[kind].append(netlist.centre(name))

    cells = []
    for name, master, status in layout.components:
        if SPARE.match(name) or is_physical_only(masters[master]) or is_block(masters[master]):
            continue
        if masters[master].kind.startswith("CORE") or masters[master].kind == "":
            if name not in layout.places:
                problems.append(f"{design}: {name} is not placed ({status})")
                return
            cells.append((name, netlist.centre(name)))
    if not cells:
        problems.append(f"{design}: {path} holds no standard cell")
        return

    absent = [kind for kind in KINDS if not free[kind]]
    print(f"reach: {design} {path}")
    print(f"reach: {len(cells)} cells, {len(groups)} spare groups")
    print(f"  {'kind':<6} {'spares':>6} {'free':>5} {'max um':>7} {'95% um':>7}")

    # Nearest free spare of each kind, then the worst kind of each cell
    worst = [0.0] * len(cells)
    worst_kind = [""] * len(cells)
    for kind in KINDS:
        if not free[kind]:
            print(f"  {kind:<6} {totals[kind]:6d} {0:5d} {'-':>7} {'-':>7}")
            continue
        spots = free[kind]
        nearest = []
        for index, (_, (x, y)) in enumerate(cells):
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in spots)
            nearest.append(distance)
            if distance > worst[index]:
                worst[index] = distance
                worst_kind[index] = kind
        print(f"  {kind:<6} {totals[kind]:6d} {len(spots):5d} {max(nearest):7.1f} "
              f"{percentile(nearest, 95):7.1f}")

    for kind in absent:
        problems.append(f"{design}: no free {kind} spare")
    if absent:
        return
    farthest = max(range(len(cells)), key=lambda index: worst[index])
    print(f"reach: {design} worst kind per cell, max {worst[farthest]:.1f} um, "
          f"95th percentile {percentile(worst, 95):.1f} um (at most {limit:g} um); "
          f"farthest {cells[farthest][0]} from a free {worst_kind[farthest]}")
    if worst[farthest] > limit:
        over = sum(1 for value in worst if value > limit)
        problems.append(f"{design}: distance to a free {worst_kind[farthest]} spare {worst[farthest]:.1f} um at "
                        f"{cells[farthest][0]}, over {limit:g} um ({over} cells over)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("DEF", "MAX_UM"),
                        help="a level's DEF and its greatest distance to a free spare of each kind")
    arguments = parser.parse_args()

    problems = []
    try:
        masters = read_lefs(arguments.lef)
    except LayoutError as error:
        sys.exit(f"REACH FAIL: {error}")
    for path, limit in arguments.layout:
        try:
            reach(path, float(limit), masters, problems)
        except LayoutError as error:
            problems.append(str(error))

    for problem in problems:
        print(f"REACH FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("REACH PASS: every cell within its level's distance of a free spare of each kind")


if __name__ == "__main__":
    main()
