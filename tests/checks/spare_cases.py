#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_cases.py   Spare-cell inputs for the spare checks
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from layout_files import LayoutError, read_def, read_lefs

SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
STATEMENT = re.compile(r"^\s*-\s")

# One group in the order its cells are laid out along a row
GROUP = [
    ("tie_0",   "TIELOx1_ASAP7_75t_R"),
    ("tie_1",   "TIELOx1_ASAP7_75t_R"),
    ("inv_0",   "INVx1_ASAP7_75t_R"),
    ("inv_1",   "INVx2_ASAP7_75t_R"),
    ("nand2_0", "NAND2xp5_ASAP7_75t_R"),
    ("nor2_0",  "NOR2xp67_ASAP7_75t_R"),
    ("aoi22_0", "AOI22xp5_ASAP7_75t_R"),
    ("oai22_0", "OAI22xp5_ASAP7_75t_R"),
    ("ao21_0",  "AO21x1_ASAP7_75t_R"),
    ("xor2_0",  "XOR2xp5_ASAP7_75t_R"),
    ("buf_0",   "BUFx4_ASAP7_75t_R"),
    ("flop_0",  "SDFHx1_ASAP7_75t_R"),
    ("flop_1",  "SDFHx1_ASAP7_75t_R"),
]
FLOP = re.compile(r"^SDFH")
FILL = re.compile(r"^(DECAP|FILLER)")


# ----------------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------------

class DefText:
    """A DEF split into its component and net statements, which are edited as text."""

    def __init__(self, path):
        if not Path(path).is_file():
            raise LayoutError(f"{path} not found")
        lines = Path(path).read_text().splitlines(keepends=True)
        self.parts = {"head": [], "components": [], "middle": [], "nets": [], "tail": []}
        self.index = {}
        part = "head"
        for line in lines:
            if part == "head" and line.startswith("COMPONENTS"):
                self.parts["head"].append(line)
                part = "components"
                continue
            if part == "components" and line.startswith("END COMPONENTS"):
                part = "middle"
            elif part == "middle" and line.startswith("NETS"):
                self.parts["middle"].append(line)
                part = "nets"
                continue
            elif part == "nets" and line.startswith("END NETS"):
                part = "tail"
            if part in ("components", "nets"):
                if STATEMENT.match(line) or not self.parts[part]:
                    self.parts[part].append(line)
                else:
                    self.parts[part][-1] += line
            else:
                self.parts[part].append(line)
        if part != "tail":
            raise LayoutError(f"{path}: no COMPONENTS or NETS section")

    def names(self, part):
        return [statement.split(None, 2)[1] for statement in self.parts[part]]

    def write(self, path):
        head = self.parts["head"]
        head[-1] = re.sub(r"\d+", str(len(self.parts["components"])), head[-1], count=1)
        middle = self.parts["middle"]
        middle[-1] = re.sub(r"\d+", str(len(self.parts["nets"])), middle[-1], count=1)
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w") as handle:
            for part in ("head", "components", "middle", "nets", "tail"):
                handle.writelines(self.parts[part])

    def net_index(self, name):
        if not self.index:
            self.index = {statement.split(None, 2)[1]: index for index, statement in enumerate(self.parts["nets"])}
        if name not in self.index:
            raise LayoutError(f"no net {name}")
        return self.index[name]

    def connect(self, net, instance, pin):
        index = self.net_index(net)
        self.parts["nets"][index] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} ( {instance} {pin} )",
                                           self.parts["nets"][index], count=1)

    def disconnect(self, net, instance, pin):
        index = self.net_index(net)
        self.parts["nets"][index] = self.parts["nets"][index].replace(f" ( {instance} {pin} )", "", 1)

    def add_net(self, name, connections):
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        if self.index:
            self.index[name] = len(self.parts["nets"])
        self.parts["nets"].append(f"    - {name} {pins} + USE SIGNAL ;\n")

    def remove(self, instances):
        self.parts["components"] = [statement for statement in self.parts["components"]
                                    if statement.split()[1] not in instances]
        pattern = re.compile(r" \(\s*(\S+)\s+\S+\s*\)")
        kept = []
        for statement in self.parts["nets"]:
            edited = pattern.sub(lambda match: "" if match.group(1) in instances else match.group(0), statement)
            if "(" in edited.split("+")[0] or edited == statement:
                kept.append(edited)
        self.parts["nets"] = kept
        self.index = {}


# ----------------------------------------------------------------------------
# Groups laid into a layout without spares
# ----------------------------------------------------------------------------

def add_groups(arguments):
    """Spare groups at fill cells nearest a square grid; their placement is
    not legal, since only the spare checks read these files."""
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.input, connections=True)
    text = DefText(arguments.input)
    if any(SPARE.match(name) for name, _, _ in layout.components):
        raise LayoutError(f"{arguments.input} already holds spare cells")
    units = layout.units
    pitch = arguments.pitch * units

    fill = [layout.places[name] for name, master, _ in layout.components
            if FILL.match(master) and name in layout.places]
    flops = [(name, layout.places[name]) for name, master, _ in layout.components
             if FLOP.match(master) and name in layout.places]
    if not fill or not flops:
        raise LayoutError(f"{arguments.input} has no fill cell or no scan flop")
    pins = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pins.setdefault(instance, {})[pin] = net

    # Fill spots nearest the grid points, one a pitch at most
    _, _, right, top = (value * units for value in layout.die)
    spots = []
    y = pitch / 2
    while y < top:
        x = pitch / 2
        while x < right:
            spot = min(fill, key=lambda place: abs(place[0] - x) + abs(place[1] - y))
            if all(abs(spot[0] - other[0]) + abs(spot[1] - other[1]) >= pitch / 2 for other in spots):
                spots.append(spot)
            x += pitch
        y += pitch

    used = set()
    for group, (x, y, orient) in enumerate(spots):
        prefix = f"spare_g{group:02d}"
        offset = 0
        for kind, master in GROUP:
            name = f"{prefix}_{kind}"
            text.parts["components"].append(f"    - {name} {master} + FIXED ( {x + offset} {y} ) {orient} ;\n")
            offset += round(masters[master].width * units)

        # Gates on the first tie, the rest and the flops' data on the second
        ties = {"tie_0": [(f"{prefix}_tie_0", "L")], "tie_1": [(f"{prefix}_tie_1", "L")]}
        for kind, master in GROUP[2:]:
            tie = "tie_0" if kind in ("inv_0", "inv_1", "nand2_0", "nor2_0", "aoi22_0", "oai22_0") else "tie_1"
            for pin, direction in masters[master].pins.items():
                if direction == "INPUT" and (not FLOP.match(master) or pin == "D"):
                    ties[tie].append((f"{prefix}_{kind}", pin))
        for tie, connections in ties.items():
            text.add_net(f"{prefix}_{tie}_lo", connections)

        # Each flop on the clock and scan enable of the nearest scan flop,
        # and stitched ahead of it in its chain
        for kind in ("flop_0", "flop_1"):
            spare = f"{prefix}_{kind}"
            candidates = [(name, place) for name, place in flops
                          if name not in used and "SI" in pins.get(name, {}) and "CLK" in pins[name]]
            neighbour = min(candidates, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))[0]
            used.add(neighbour)
            text.connect(pins[neighbour]["CLK"], spare, "CLK")
            text.connect(pins[neighbour]["SE"], spare, "SE")
            text.disconnect(pins[neighbour]["SI"], neighbour, "SI")
            text.connect(pins[neighbour]["SI"], spare, "SI")
            text.add_net(f"{prefix}_{kind}_scan", [(spare, "QN"), (neighbour, "SI")])

    text.write(arguments.output)
    print(f"cases: {len(spots)} spare groups of {len(GROUP)} cells at a {arguments.pitch:g} um grid, "
          f"written to {arguments.output}")


# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

def first_gate(layout):
    gates = sorted(name for name, _, _ in layout.components
                   if SPARE.match(name) and SPARE.match(name).group(2) not in ("tie", "flop"))
    if not gates:
        raise LayoutError("the layout holds no spare gate")
    return gates[0]


def shift(arguments):
    layout = read_def(arguments.input)
    text = DefText(arguments.input)
    name = first_gate(layout)
    site = min(row[5] for row in layout.rows if row[5] > 0)
    step = round(site * layout.units)
    statements = text.parts["components"]
    index = text.names("components").index(name)
    statements[index] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                               lambda match: f"( {int(match.group(1)) + step} {match.group(2)} )",
                               statements[index], count=1)
    text.write(arguments.output)
    print(f"cases: {name} moved by one site ({step} units), written to {arguments.output}")


def rewire(arguments):
    layout = read_def(arguments.input, connections=True)
    text = DefText(arguments.input)
    name = first_gate(layout)
    found = sorted((pin, net) for net, connections in layout.nets.items()
                   for instance, pin in connections if instance == name)
    inputs = [(pin, net) for pin, net in found if pin != "Y"]
    if not inputs:
        raise LayoutError(f"{name} has no connected input")
    pin, tie = inputs[0]
    other = next(net for net, connections in layout.nets.items()
                 if not net.startswith("spare_") and len(connections) > 1 and net != tie)
    text.disconnect(tie, name, pin)
    text.connect(other, name, pin)
    text.write(arguments.output)
    print(f"cases: {name} pin {pin} moved from {tie} to {other}, written to {arguments.output}")


def clear(arguments):
    layout = read_def(arguments.input)
    text = DefText(arguments.input)
    groups = {}
    for name, _, _ in layout.components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    middle = (layout.die[0] + layout.die[2]) / 2 * layout.units
    removed = set()
    for group, names in groups.items():
        xs = [layout.places[name][0] for name in names if name in layout.places]
        if arguments.region == "all" or (xs and sum(xs) / len(xs) < middle):
            removed.update(names)
    if not removed:
        raise LayoutError(f"{arguments.input} holds no spare group to remove")
    text.remove(removed)
    text.write(arguments.output)
    count = sum(1 for names in groups.values() if set(names) <= removed)
    print(f"cases: {count} of {len(groups)} spare groups removed ({arguments.region}), written to {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups", help="lay spare groups into a layout that has none")
    groups.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
    groups.add_argument("--pitch", type=float, required=True, help="grid pitch in um")
    for name, help_text in (("shift", "move the first spare gate by one site"),
                            ("rewire", "move an input of the first spare gate from its tie to another net"),
                            ("clear", "remove the spare groups of the west half, or all")):
        command = commands.add_parser(name, help=help_text)
        if name == "clear":
            command.add_argument("--region", choices=["west", "all"], required=True)
    for command in commands.choices.values():
        command.add_argument("input", help="DEF to start from")
        command.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()

    actions = {"groups": add_groups, "shift": shift, "rewire": rewire, "clear": clear}
    try:
        actions[arguments.command](arguments)
    except (LayoutError, StopIteration, ValueError) as error:
        sys.exit(f"cases: {arguments.command} failed: {error}")


if __name__ == "__main__":
    main()
