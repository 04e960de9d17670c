#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_variant.py   Kit update variant against the installed kit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import setup
from update_timing import make_setting, read_text

# The update's own terms, kept apart from the set-up's reading of them
SCALED_METALS = range(1, 8)
MIN_INPUTS = 6

# Written values carry six or seven significant digits
RULES_TOLERANCE = 1e-5
LAYER_TOLERANCE = 1e-6

LEF_FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
STRENGTH = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*$")


def close(value, expected, tolerance):
    return abs(value - expected) <= tolerance * max(abs(expected), 1e-30)


# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

def lef_cells(path):
    cells = {}
    macro = pin = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"inputs": 0, "outputs": 0}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin not in ("VDD", "VSS"):
            if words[1] == "INPUT":
                cells[macro]["inputs"] += 1
            elif words[1] == "OUTPUT":
                cells[macro]["outputs"] += 1
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    return cells


def drive(cell):
    match = STRENGTH.search(cell.split("_")[0])
    if not match:
        return None
    whole, fraction = match.groups()
    return float(f"{whole or 0}.{fraction or 0}")


def kit_bans():
    expected = {}
    names = set()
    for flavour, tag in LEF_FLAVOURS.items():
        lef = setup.LEF_DIR / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        liberty = set()
        for corner_tag, _ in setup.CORNERS.values():
            for path in setup.library_files(corner_tag, flavour):
                if not path.exists():
                    sys.exit(f"CHECK FAIL variant: missing kit file {path}")
                liberty.update(setup.liberty_cells(path))
        cells = lef_cells(lef)
        names.update(cells, liberty)
        for cell, pins in cells.items():
            strength = drive(cell)
            # Fillers and taps drive nothing, so no drive can be below unit
            if flavour == "SLVT" and pins["outputs"] and strength is not None and strength < 1:
                expected[cell] = f"SLVT, drive {strength:g}"
            elif cell.startswith(("AOI", "OAI")) and pins["inputs"] >= MIN_INPUTS:
                expected[cell] = f"{cell[:3]}, {pins['inputs']} inputs"
        for cell in sorted(liberty - set(cells)):
            print(f"bans: {cell} is in the {flavour} Liberty but not its LEF")
    return expected, names


def tcl_list(path, name):
    match = re.search(rf"^set tech\({name}\)\s+\[list \\\n(.*?)\]", read_text(path), re.MULTILINE | re.DOTALL)
    if not match:
        return None
    return [word for word in match.group(1).split() if word != "\\"]


def check_bans(variant, base, faults):
    listed = [line.strip() for line in read_text(variant / "dont_use.txt").splitlines() if line.strip()]
    if tcl_list(variant / "tech.tcl", "dont_use") != listed:
        faults.append("tech.tcl's dont_use differs from dont_use.txt")
    expected, names = kit_bans()
    base_patterns = {line.strip() for line in read_text(base / "dont_use.txt").splitlines() if "*" in line}

    exact = {cell for cell in listed if "*" not in cell}
    for cell in sorted(set(expected) - exact):
        faults.append(f"{cell} ({expected[cell]}) is not on the list")
    for cell in sorted(exact - set(expected)):
        reason = "not a kit cell" if cell not in names else "in neither banned group"
        faults.append(f"{cell} is on the list but {reason}")
    for pattern in sorted({cell for cell in listed if "*" in cell} - base_patterns):
        faults.append(f"pattern {pattern} is not a ban of the base kit")

    groups = {}
    for reason in expected.values():
        groups[reason.split(",")[0]] = groups.get(reason.split(",")[0], 0) + 1
    print(f"bans: {len(names)} kit cells, {len(expected)} banned by the update "
          f"({', '.join(f'{count} {group}' for group, count in sorted(groups.items()))}), "
          f"{len(exact)} named on the list, {len(listed) - len(exact)} patterns of every variant")


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------

RC_LINE = re.compile(r"^set_(layer|wire)_rc\s+-(layer|via|signal|clock)\s*(\S*)\s+-resistance\s+(\S+)"
                     r"(?:\s+-capacitance\s+(\S+))?")


def rc_values(path):
    values = {}
    for line in read_text(path).splitlines():
        match = RC_LINE.match(line.strip())
        if match:
            _, kind, name, resistance, capacitance = match.groups()
            key = name if kind in ("layer", "via") else kind
            values[key] = (float(resistance), None if capacitance is None else float(capacitance))
    return values


def check_layer_rc(path, scale, faults):
    kit = rc_values(setup.SET_RC)
    variant = rc_values(path)
    if set(kit) != set(variant):
        faults.append(f"layer RC names differ: kit {sorted(kit)}, variant {sorted(variant)}")
    print(f"layer rc: {'name':<7} {'kit C':>12} {'variant C':>12} {'C ratio':>8} {'R ratio':>8}")
    for name in sorted(set(kit) & set(variant)):
        resistance, capacitance = kit[name]
        new_resistance, new_capacitance = variant[name]
        scaled = name in ("signal", "clock") or name in [f"M{metal}" for metal in SCALED_METALS]
        expected = scale if scaled else 1.0
        if not close(new_resistance, resistance, LAYER_TOLERANCE):
            faults.append(f"layer RC {name} resistance {resistance:g} became {new_resistance:g}")
        if capacitance is None:
            if new_capacitance is not None:
                faults.append(f"layer RC {name} gained a capacitance")
            continue
        ratio = new_capacitance / capacitance
        print(f"layer rc: {name:<7} {capacitance:>12.6e} {new_capacitance:>12.6e} {ratio:>8.5f} "
              f"{new_resistance / resistance:>8.5f}")
        if new_capacitance is None or not close(new_capacitance, capacitance * expected, LAYER_TOLERANCE):
            faults.append(f"layer RC {name} capacitance x {ratio:.5f}, expected x {expected:.2f}")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

HEADER = re.compile(r"^Metal (\d+) (\S+)")
NUMBER = re.compile(r"^[-+0-9.eE]+$")


def check_rules(path, scale, faults):
    kit_lines = read_text(setup.RCX_RULES).splitlines()
    variant_lines = read_text(path).splitlines()
    if len(kit_lines) != len(variant_lines):
        faults.append(f"rules have {len(variant_lines)} lines, the kit's {len(kit_lines)}")
        return
    metal, section = 0, ""
    ratios = {}
    for number, (kit, variant) in enumerate(zip(kit_lines, variant_lines), 1):
        header = HEADER.match(kit)
        if header:
            metal, section = int(header.group(1)), header.group(2)
        kit_fields, variant_fields = kit.split(), variant.split()
        if not (len(kit_fields) == 4 and all(NUMBER.match(field) for field in kit_fields)):
            if kit_fields != variant_fields:
                faults.append(f"rules line {number} changed: '{kit.strip()}' to '{variant.strip()}'")
            continue
        try:
            kit_values = [float(field) for field in kit_fields]
            variant_values = [float(field) for field in variant_fields]
        except ValueError:
            faults.append(f"rules line {number} is no longer numeric: '{variant.strip()}'")
            continue
        if len(variant_values) != 4:
            faults.append(f"rules line {number} has {len(variant_values)} values")
            continue

        # Distance and resistance stay; coupling and ground capacitance scale
        expected = scale if metal in SCALED_METALS and section != "RESOVER" else 1.0
        entry = ratios.setdefault(metal, {"rows": 0, "values": 0, "low": None, "high": None})
        entry["rows"] += 1
        for column, factor in ((0, 1.0), (1, expected), (2, expected), (3, 1.0)):
            want = kit_values[column] * factor
            got = variant_values[column]
            if not close(got, want, RULES_TOLERANCE):
                faults.append(f"rules line {number} (M{metal} {section}) column {column + 1}: "
                              f"{kit_values[column]:g} became {got:g}, expected {want:g}")
            if column in (1, 2) and section != "RESOVER" and kit_values[column] > 0:
                ratio = got / kit_values[column]
                entry["values"] += 1
                entry["low"] = ratio if entry["low"] is None else min(entry["low"], ratio)
                entry["high"] = ratio if entry["high"] is None else max(entry["high"], ratio)

    print(f"rules: {'metal':<6} {'rows':>6} {'C values':>9} {'C low':>9} {'C high':>9}")
    for metal in sorted(ratios):
        entry = ratios[metal]
        if entry["values"]:
            print(f"rules: M{metal:<5} {entry['rows']:>6} {entry['values']:>9} "
                  f"{entry['low']:>9.5f} {entry['high']:>9.5f}")
    for metal in list(SCALED_METALS) + [8, 9]:
        if not ratios.get(metal, {}).get("values"):
            faults.append(f"rules hold no capacitance of M{metal}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="kit update variant against the installed kit")
    parser.add_argument("--variant", required=True, help="set-up folder of the update")
    parser.add_argument("--base", required=True, help="set-up folder of the base kit, for its own bans")
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()

    variant = Path(arguments.variant)
    faults = []

    # The flow reads tech.tcl and make reads tech.mk: both must name one set
    set_rc = make_setting(variant, "TECH_SET_RC")
    rules = make_setting(variant, "TECH_RCX_RULES")
    text = read_text(variant / "tech.tcl")
    for name, path in (("set_rc", set_rc), ("rcx_rules", rules)):
        if not re.search(rf"^set tech\({name}\)\s+{re.escape(path)}$", text, re.MULTILINE):
            faults.append(f"tech.tcl's {name} is not {path}")
    for lef in tcl_list(variant / "tech.tcl", "cell_lefs") or []:
        if not any(f"_28_{tag}_1x_" in lef for tag in LEF_FLAVOURS.values()):
            faults.append(f"cell LEF {lef} is of a flavour that the check does not cover")

    print(f"variant: {variant}, kit: {setup.PLATFORM}, capacitance x {arguments.scale:.2f} on M1 to M7")
    check_layer_rc(set_rc, arguments.scale, faults)
    check_rules(rules, arguments.scale, faults)
    check_bans(variant, Path(arguments.base), faults)

    for fault in faults:
        print(f"CHECK FAIL variant: {fault}")
    if faults:
        sys.exit(1)
    print(f"CHECK PASS variant: capacitance x {arguments.scale:.2f} on M1 to M7 in layer RC and rules, "
          "resistance, M8 and M9 as the kit's, banned list equal to the kit's banned cells")


if __name__ == "__main__":
    main()
