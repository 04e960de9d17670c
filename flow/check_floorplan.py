#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py   Partition floorplan and scan targets on a DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

UTILIZATION_RANGE = (0.35, 0.65)
ASPECT_RANGE = (0.95, 1.05)
LARGEST_SIDE = 150.0
CLOCK_FROM_CENTRE = 1.0
PIN_LAYER = "M5"
TOP_SIGNAL_LAYER = "M6"
TOP_SUPPLY_LAYER = "M6"
SCAN_CHAINS = 2

NORTH_PORTS = ("clk", "rst_n", "test_mode", "scan_", "tree_", "ctl_", "score_")
SOUTH_PORTS = ("doc_",)

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+setting\((\w+)\)\s+(\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_tech(path):
    text = Path(path).read_text()
    lefs = re.findall(r"(/\S+\.lef)", text)
    return lefs


def read_lef_sizes(paths):
    sizes = {}
    block = set()
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block.add(name)
    return sizes, block


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set()}
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers
        elif words[0] == "ROW":
            x, y = float(words[3]), float(words[4])
            count = int(words[7])
            step = float(words[11])
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            location = (float(place.group(2)), float(place.group(3)), place.group(4)) if place else None
            design["components"][name] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            special = "+ SPECIAL" in statement
            design["pins"][name] = {
                "layer": layer.group(1) if layer else None,
                "location": (float(place.group(2)), float(place.group(3))) if place else None,
                "special": special,
            }
        elif section == "NETS":
            pairs = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in pairs]
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, passed, name, detail):
        print(f"CHECK {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def footprint(design, sizes, name):
    master, location = design["components"][name]
    units = design["units"]
    width, height = sizes[master]
    x, y, _ = location
    return (x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser(description="hold a partition DEF to its floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="tech.tcl of the set-up")
    parser.add_argument("--settings", required=True, help="the level's settings.tcl")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, blocks = read_lef_sizes(read_tech(arguments.tech))
    design = read_def(arguments.def_file)
    units = design["units"]
    check = Checker()

    # Settings of the flow
    layers_ok = (settings.get("signal_layers", "").endswith(TOP_SIGNAL_LAYER)
                 and settings.get("clock_layers", "").endswith(TOP_SIGNAL_LAYER)
                 and settings.get("pin_layer") == PIN_LAYER)
    check.result(layers_ok, "routing layers",
                 f"signal {settings.get('signal_layers')}, clock {settings.get('clock_layers')}, "
                 f"pins {settings.get('pin_layer')}")
    supply_layers = sorted(design["special_layers"])
    supply_ok = bool(supply_layers) and max(int(layer[1:]) for layer in supply_layers
                                            if layer.startswith("M")) <= int(TOP_SUPPLY_LAYER[1:])
    check.result(supply_ok, "supply layers", f"{', '.join(supply_layers) or 'none'}")

    # Outline and utilization
    die = [value / units for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    rows = design["rows"]
    core = (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, (max(row[1] for row in rows)) / units + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    aspect = height / width
    die_side = float(settings.get("die_side", "0"))
    check.result(abs(width - die_side) < 1e-6 and abs(height - die_side) < 1e-6, "die side setting",
                 f"{die_side:.2f} um against a die of {width:.2f} x {height:.2f} um")
    check.result(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1] and max(width, height) <= LARGEST_SIDE,
                 "outline", f"{width:.2f} x {height:.2f} um")
    missing = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if missing:
        check.result(False, "cell views", f"no LEF size for {', '.join(missing[:5])}")
        return 1
    occupied = 0.0
    for name, (master, location) in design["components"].items():
        cell_width, cell_height = sizes[master]
        occupied += cell_width * cell_height
    utilization = occupied / core_area
    check.result(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1], "utilization",
                 f"{100 * utilization:.1f}% of the core, cells, taps and macros")

    # Macros, orientation and keep-outs
    halo = float(settings.get("macro_halo", "0"))
    macros = sorted(name for name, (master, _) in design["components"].items() if master in blocks)
    centre = (core[0] + core[2]) / 2
    reach = max(float(settings.get("bank_lane", "0")), float(settings.get("node_lane", "0"))) + 0.5
    wrong = []
    for name in macros:
        orientation = ORIENTATIONS.get(design["components"][name][1][2], design["components"][name][1][2])
        box = footprint(design, sizes, name)
        middle = (box[0] + box[2]) / 2

        # A macro faces its partner across a lane, else the core's centre
        partner = None
        for other in macros:
            if other == name:
                continue
            other_box = footprint(design, sizes, other)
            overlap = min(box[3], other_box[3]) - max(box[1], other_box[1])
            gap = max(other_box[0] - box[2], box[0] - other_box[2])
            if overlap > 0 and gap <= reach and (partner is None or gap < partner[0]):
                partner = (gap, (other_box[0] + other_box[2]) / 2)
        target = partner[1] if partner else centre
        facing = "MY" if middle < target else "R0"
        if orientation != facing:
            wrong.append(f"{name} {orientation} (pins must face {'east' if facing == 'MY' else 'west'})")
    check.result(not wrong, "macro orientation",
                 f"{len(macros)} macros" if not wrong else "; ".join(wrong[:4]))

    inside = []
    for name, (master, location) in design["components"].items():
        if master in blocks or location is None:
            continue
        x, y = location[0] / units, location[1] / units
        cell_width, cell_height = sizes[master]
        for macro in macros:
            box = footprint(design, sizes, macro)
            if (x < box[2] + halo and x + cell_width > box[0] - halo
                    and y < box[3] + halo and y + cell_height > box[1] - halo):
                inside.append(f"{name} in the keep-out of {macro}")
                break
    check.result(not inside, "keep-outs",
                 f"no cell within {halo} um of a macro" if not inside else "; ".join(inside[:4]))

    # Pin sides
    misplaced = []
    clock_offset = None
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["location"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["location"][0] / units, pin["location"][1] / units
        north = abs(y - die[3]) < 1.0
        south = abs(y - die[1]) < 1.0
        if name.startswith(NORTH_PORTS) and not north:
            misplaced.append(f"{name} off the north edge")
        elif name.startswith(SOUTH_PORTS) and not south:
            misplaced.append(f"{name} off the south edge")
        elif not name.startswith(NORTH_PORTS + SOUTH_PORTS):
            misplaced.append(f"{name} has no side")
        if pin["layer"] != PIN_LAYER:
            misplaced.append(f"{name} on {pin['layer']}")
        if name == "clk":
            clock_offset = abs(x - (die[0] + die[2]) / 2)
    check.result(not misplaced, "pin sides",
                 f"{len(design['pins'])} pins" if not misplaced else "; ".join(misplaced[:4]))
    check.result(clock_offset is not None and clock_offset <= CLOCK_FROM_CENTRE, "clock pin",
                 "missing" if clock_offset is None else f"{clock_offset:.2f} um from the centre of the edge")

    # Scan flops and chains
    flops = {name for name, (master, _) in design["components"].items()
             if master.startswith(("DFF", "SDF", "DHL", "DLL"))}
    plain = sorted(name for name in flops if not design["components"][name][0].startswith("SDF"))
    check.result(not plain, "scan flops",
                 f"{len(flops)} flops, all scan" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")
    # Chains are traced from each scan input through SI and QN, and through
    # the buffers and inverters that repair may have put between flops
    loads = {}
    driven = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
            master = design["components"].get(inst, ("", None))[0]
            if inst in flops and pin == "QN":
                driven[inst] = net
            elif master.startswith(("BUF", "HB", "INV")) and pin == "Y":
                driven[inst] = net

    def next_flop(net, depth=0):
        found = [inst for inst, pin in loads.get(net, []) if pin == "SI"]
        if found or depth > 8:
            return found
        for inst, pin in loads.get(net, []):
            master = design["components"].get(inst, ("", None))[0]
            if master.startswith(("BUF", "HB", "INV")) and pin == "A" and inst in driven:
                found += next_flop(driven[inst], depth + 1)
        return found

    def reaches(net, port, depth=0):
        if net == port:
            return True
        if depth > 8:
            return False
        for inst, pin in loads.get(net, []):
            master = design["components"].get(inst, ("", None))[0]
            if master.startswith(("BUF", "HB", "INV")) and pin == "A" and inst in driven:
                if reaches(driven[inst], port, depth + 1):
                    return True
        return False

    lengths = []
    seen = set()
    broken = []
    for chain in range(SCAN_CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        while True:
            following = next_flop(net)
            if len(following) != 1:
                if len(following) > 1:
                    broken.append(f"chain {chain} forks after {length} flops")
                break
            flop = following[0]
            if flop in seen:
                broken.append(f"chain {chain} loops at {flop}")
                break
            seen.add(flop)
            length += 1
            net = driven.get(flop, "")
        if not reaches(net, f"scan_out[{chain}]"):
            broken.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    unchained = len(flops) - len(seen)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    check.result(not broken and unchained == 0 and balanced and int(settings.get("scan_chains", "0")) == SCAN_CHAINS,
                 "scan chains",
                 f"lengths {lengths}, {unchained} flops off the chains" + (f"; {broken[0]}" if broken else ""))

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
