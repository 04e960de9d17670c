#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# update_timing.py   Kit update rules, banned cells and slack tables
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SCALED_METALS = range(1, 8)
RATIO_TOLERANCE = 1e-3

AOI_NAME = re.compile(r"^(AOI|OAI)(\d+)(x|xp)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
TIMING = re.compile(r"^timing:\s+(?:final\s+)?(slow|fast)\s+setup WNS\s+(\S+) TNS\s+(\S+)\s+hold WNS\s+(\S+) TNS\s+(\S+)")
PATH = re.compile(r"^path: (.{22}) slow/fast\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"update: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


def make_setting(tech_dir, name):
    text = read_text(Path(tech_dir) / "tech.mk")
    match = re.search(rf"^{name}\s*=\s*(\S+)", text, re.MULTILINE)
    if not match:
        fail(f"{tech_dir}/tech.mk sets no {name}")
    return match.group(1)


# ----------------------------------------------------------------------------
# Extraction rules and layer RC
# ----------------------------------------------------------------------------

# Rows of a table are distance, coupling, ground and resistance. The two
# files must match line for line, apart from the numbers.
def rule_ratios(base_path, update_path):
    base_lines = read_text(base_path).splitlines()
    update_lines = read_text(update_path).splitlines()
    if len(base_lines) != len(update_lines):
        fail(f"{update_path} has {len(update_lines)} lines against {len(base_lines)} in {base_path}")
    header = re.compile(r"^Metal (\d+) (\S+)")
    metal = 0
    section = ""
    ratios = {}
    for number, (base, update) in enumerate(zip(base_lines, update_lines), 1):
        match = header.match(base)
        if match:
            metal = int(match.group(1))
            section = match.group(2)
        base_fields = base.split()
        update_fields = update.split()
        numeric = len(base_fields) == 4 and all(re.match(r"^[-+0-9.eE]+$", field) for field in base_fields)
        if not numeric or section == "RESOVER":
            if base_fields != update_fields and base.strip() != update.strip():
                fail(f"line {number} differs in more than its values: '{base}' against '{update}'")
            continue
        base_values = [float(field) for field in base_fields]
        update_values = [float(field) for field in update_fields]
        entry = ratios.setdefault(metal, {"capacitance": [], "resistance": [], "base": 0.0, "update": 0.0})
        for column in (1, 2):
            if base_values[column] > 0:
                entry["capacitance"].append(update_values[column] / base_values[column])
                entry["base"] += base_values[column]
                entry["update"] += update_values[column]
        if base_values[3] > 0:
            entry["resistance"].append(update_values[3] / base_values[3])
    return ratios


def layer_rc(path):
    values = {}
    pattern = re.compile(r"^set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)")
    wire = re.compile(r"^set_wire_rc (-signal|-clock)\s+-resistance (\S+) -capacitance (\S+)")
    for line in read_text(path).splitlines():
        match = pattern.match(line) or wire.match(line)
        if match:
            name, resistance, capacitance = match.groups()
            values[name.lstrip("-")] = (float(resistance), float(capacitance))
    return values


def command_rules(arguments):
    scale = arguments.scale
    faults = []

    base_rules = make_setting(arguments.base, "TECH_RCX_RULES")
    update_rules = make_setting(arguments.update, "TECH_RCX_RULES")
    print(f"rules: base   {base_rules}")
    print(f"rules: update {update_rules}")
    ratios = rule_ratios(base_rules, update_rules)
    print(f"rules: {'metal':<6} {'values':>6} {'total C':>9} {'C low':>9} {'C high':>9} {'R':>9} {'expected':>9}")
    for metal in sorted(ratios):
        entry = ratios[metal]
        if not entry["capacitance"]:
            continue
        expected = scale if metal in SCALED_METALS else 1.0
        total = entry["update"] / entry["base"]
        low = min(entry["capacitance"])
        high = max(entry["capacitance"])
        resistance = max(abs(value - 1.0) for value in entry["resistance"]) + 1.0 if entry["resistance"] else 1.0
        print(f"rules: M{metal:<5} {len(entry['capacitance']):>6} {total:>9.4f} {low:>9.4f} {high:>9.4f} "
              f"{resistance:>9.4f} {expected:>9.4f}")
        if abs(low - expected) > RATIO_TOLERANCE or abs(high - expected) > RATIO_TOLERANCE:
            faults.append(f"M{metal} capacitance ratio {low:.4f} to {high:.4f}, expected {expected:.4f}")
        if abs(resistance - 1.0) > RATIO_TOLERANCE:
            faults.append(f"M{metal} resistance ratio {resistance:.4f}, expected 1")
    for metal in SCALED_METALS:
        if metal not in ratios:
            faults.append(f"M{metal} has no capacitance table")

    base_rc = layer_rc(make_setting(arguments.base, "TECH_SET_RC"))
    update_rc = layer_rc(make_setting(arguments.update, "TECH_SET_RC"))
    print(f"layer rc: {'layer':<7} {'C':>9} {'R':>9} {'expected':>9}")
    for name in base_rc:
        if name not in update_rc:
            faults.append(f"layer RC of {name} missing in the update")
            continue
        capacitance = update_rc[name][1] / base_rc[name][1]
        resistance = update_rc[name][0] / base_rc[name][0]
        scaled = name in ("signal", "clock") or (name.startswith("M") and int(name[1:]) in SCALED_METALS)
        expected = scale if scaled else 1.0
        print(f"layer rc: {name:<7} {capacitance:>9.4f} {resistance:>9.4f} {expected:>9.4f}")
        if abs(capacitance - expected) > RATIO_TOLERANCE or abs(resistance - 1.0) > RATIO_TOLERANCE:
            faults.append(f"layer RC of {name}: C x {capacitance:.4f}, R x {resistance:.4f}, expected C x {expected:.4f}")

    for fault in faults:
        print(f"CHECK FAIL rules: {fault}")
    if faults:
        sys.exit(1)
    print(f"CHECK PASS rules: capacitance x {scale:.2f} on M1 to M7 in extraction and layer RC, "
          "resistance unchanged, M8 and up unchanged")


# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

def ban_category(cell):
    strength = cell.split("_")[0]
    if cell.endswith("_SL") and re.search(r"xp\d+$", strength):
        return "slvt below unit drive"
    match = AOI_NAME.match(cell)
    if match and sum(int(digit) for digit in match.group(2)) >= 6:
        return "aoi/oai of six or more inputs"
    return None


def command_bans(arguments):
    # The list also holds the sequential bans of every variant, as patterns;
    # only the exact cell names are the update's
    listed = [line.strip() for line in read_text(arguments.list).splitlines() if line.strip()]
    banned = {}
    for cell in listed:
        if "*" in cell:
            continue
        category = ban_category(cell)
        if category is None:
            fail(f"{cell} in {arguments.list} is in neither of the update's groups")
        banned[cell] = category
    categories = sorted(set(banned.values()))
    if len(categories) != 2:
        fail(f"{arguments.list} holds only {categories}")

    total = 0
    for netlist in arguments.netlist:
        counts = {category: 0 for category in categories}
        cells = {}
        unlisted = {}
        instances = 0
        for line in read_text(netlist).splitlines():
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            instances += 1
            cell = match.group(1)
            if cell in banned:
                counts[banned[cell]] += 1
                cells[cell] = cells.get(cell, 0) + 1
            elif ban_category(cell):
                unlisted[cell] = unlisted.get(cell, 0) + 1
        found = sum(counts.values())
        total += found
        figures = ", ".join(f"{counts[category]} {category}" for category in categories)
        print(f"bans: {netlist}: {instances} instances, {figures}")
        for cell in sorted(cells):
            print(f"bans:     {cell:<28} {cells[cell]:>6}")
        # Physical cells such as fillers have no Liberty view, so the list
        # cannot name them even where their name reads as a banned one
        for cell in sorted(unlisted):
            print(f"bans:     {cell:<28} {unlisted[cell]:>6}  fits a group by name, not on the list")
    print(f"bans: {len(banned)} cells on the update's list, {total} banned instances in all")
    if arguments.max is not None:
        if total > arguments.max:
            print(f"CHECK FAIL bans: {total} banned instances, at most {arguments.max} allowed")
            sys.exit(1)
        print(f"CHECK PASS bans: {total} banned instances, at most {arguments.max} allowed")


# ----------------------------------------------------------------------------
# Slack tables
# ----------------------------------------------------------------------------

def timing_lines(path, pattern=TIMING):
    figures = {}
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if match:
            corner = match.group(1)
            figures[corner] = [float(value) for value in match.groups()[1:]]
    return figures


def report_paths(path):
    paths = {}
    for line in read_text(path).splitlines():
        match = PATH.match(line)
        if match:
            paths[match.group(1).strip()] = (float(match.group(2)), float(match.group(3)))
    return paths


def command_compare(arguments):
    base = timing_lines(arguments.base)
    update = timing_lines(arguments.update)
    if set(base) != {"slow", "fast"} or set(update) != {"slow", "fast"}:
        fail("a report lacks the timing line of a corner")
    lines = []
    lines.append(f"{'corner':<6} {'check':<6} {'base WNS':>9} {'base TNS':>9} {'update WNS':>11} "
                 f"{'update TNS':>11} {'change':>8}")
    for corner in ("slow", "fast"):
        for index, check in ((0, "setup"), (2, "hold")):
            before = base[corner][index]
            after = update[corner][index]
            lines.append(f"{corner:<6} {check:<6} {before:>9.1f} {base[corner][index + 1]:>9.1f} {after:>11.1f} "
                         f"{update[corner][index + 1]:>11.1f} {after - before:>+8.1f}")
    lines.append("")
    base_paths = report_paths(arguments.base)
    update_paths = report_paths(arguments.update)
    lines.append(f"{'path group':<22} {'base setup':>11} {'update setup':>13} {'change':>8} "
                 f"{'base hold':>10} {'update hold':>12}")
    for name, (setup, hold) in base_paths.items():
        if name not in update_paths:
            fail(f"path group '{name}' missing in {arguments.update}")
        after_setup, after_hold = update_paths[name]
        lines.append(f"{name:<22} {setup:>11.1f} {after_setup:>13.1f} {after_setup - setup:>+8.1f} "
                     f"{hold:>10.1f} {after_hold:>12.1f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).write_text(text)


# The flow's own last figures of the final database, against one run of
# this script on the base kit in the flow's mode
def command_reproduce(arguments):
    flow = timing_lines(arguments.log)
    run = timing_lines(arguments.report)
    if set(flow) != {"slow", "fast"}:
        fail(f"{arguments.log} holds no final timing line for both corners")
    if set(run) != {"slow", "fast"}:
        fail(f"{arguments.report} lacks the timing line of a corner")
    faults = []
    for corner in ("slow", "fast"):
        for index, name in enumerate(("setup WNS", "setup TNS", "hold WNS", "hold TNS")):
            difference = run[corner][index] - flow[corner][index]
            print(f"reproduce: {corner:<5} {name:<9} flow {flow[corner][index]:>9.1f}  "
                  f"this run {run[corner][index]:>9.1f}  difference {difference:>+7.1f} ps")
            if abs(difference) > arguments.tolerance:
                faults.append(f"{corner} {name} differs by {difference:+.1f} ps")
    for fault in faults:
        print(f"CHECK FAIL reproduce: {fault}, more than {arguments.tolerance} ps")
    if faults:
        sys.exit(1)
    print(f"CHECK PASS reproduce: every figure within {arguments.tolerance} ps of the flow's")


def main():
    parser = argparse.ArgumentParser(description="kit update margin helpers")
    commands = parser.add_subparsers(dest="command", required=True)

    rules = commands.add_parser("rules", help="scaled against base extraction rules and layer RC")
    rules.add_argument("--base", required=True, help="set-up folder of the base kit")
    rules.add_argument("--update", required=True, help="set-up folder of the update")
    rules.add_argument("--scale", type=float, default=1.15)
    rules.set_defaults(run=command_rules)

    bans = commands.add_parser("bans", help="banned cells in netlists")
    bans.add_argument("--list", required=True, help="dont_use.txt written by the set-up")
    bans.add_argument("--netlist", nargs="+", required=True)
    bans.add_argument("--max", type=int, help="fail above this many banned instances")
    bans.set_defaults(run=command_bans)

    compare = commands.add_parser("compare", help="base against update slack")
    compare.add_argument("--base", required=True)
    compare.add_argument("--update", required=True)
    compare.add_argument("--out")
    compare.set_defaults(run=command_compare)

    reproduce = commands.add_parser("reproduce", help="base run against the flow's final figures")
    reproduce.add_argument("--report", required=True)
    reproduce.add_argument("--log", required=True)
    reproduce.add_argument("--tolerance", type=float, default=5.0)
    reproduce.set_defaults(run=command_reproduce)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
