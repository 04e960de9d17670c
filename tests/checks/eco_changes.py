#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_changes.py   Changed share and banned cells of an ECO
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    path = Path(path)
    if not path.is_file():
        print(f"ECO FAIL: missing DEF {path}")
        sys.exit(1)
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending)
            pending = ""
            if match:
                name, master, _, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        print(f"ECO FAIL: {path} has no placed component")
        sys.exit(1)
    return cells


# Die area, rows and every pin with its shapes, as written
def frame(path):
    outline = []
    pins = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith(("DIEAREA", "ROW ")):
                outline.append(" ".join(line.split()))
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                pending += " " + " ".join(line.split())
                if pending.rstrip().endswith(";"):
                    words = pending.split()
                    pins[words[1]] = " ".join(words)
                    pending = ""
    return outline, pins


def counted(master):
    return STANDARD_CELL.search(master) is not None and PHYSICAL.match(master) is None


def main():
    parser = argparse.ArgumentParser(description="changed share and banned cells of an ECO")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen design")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--banned", required=True, help="banned cells, one a line; patterns with * are skipped")
    parser.add_argument("--max-pct", type=float, default=5.0)
    arguments = parser.parse_args()

    banned = {line.strip() for line in Path(arguments.banned).read_text().splitlines()
              if line.strip() and "*" not in line}
    if not banned:
        print(f"ECO FAIL: {arguments.banned} names no banned cell")
        sys.exit(1)
    frozen = components(arguments.frozen)
    eco = components(arguments.eco)

    # Banned cells of the frozen design are the ECO's own work, so the share
    # counts only the other standard cells
    frozen_banned = {name for name, cell in frozen.items() if cell[0] in banned}
    others = {name: cell for name, cell in frozen.items() if counted(cell[0]) and name not in frozen_banned}
    added = [name for name, cell in eco.items() if counted(cell[0]) and name not in frozen]
    removed = [name for name in others if name not in eco]
    resized = [name for name in others if name in eco and eco[name][0] != others[name][0]]
    moved = [name for name in others if name in eco and eco[name][0] == others[name][0]
             and eco[name][1:] != others[name][1:]]
    left = sorted(name for name, cell in eco.items() if cell[0] in banned)
    macros_moved = [name for name, cell in frozen.items() if not STANDARD_CELL.search(cell[0])
                    and (name not in eco or eco[name] != cell)]

    frozen_outline, frozen_pins = frame(arguments.frozen)
    eco_outline, eco_pins = frame(arguments.eco)
    pins_changed = sorted(name for name in set(frozen_pins) | set(eco_pins)
                          if frozen_pins.get(name) != eco_pins.get(name))

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(others) if others else 100.0
    print(f"eco: {arguments.eco} against {arguments.frozen}")
    print(f"eco: {len(others)} other standard cells in the frozen design, {len(frozen_banned)} banned")
    print(f"eco: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    print(f"eco: {changed} changed, {share:.2f}% of the other standard cells (at most {arguments.max_pct}%)")
    print(f"eco: {len(left)} banned instances left, {len(macros_moved)} macros moved or removed")
    print(f"eco: {len(frozen_pins)} pins, {len(pins_changed)} changed; outline "
          f"{'unchanged' if frozen_outline == eco_outline else 'changed'} ({len(frozen_outline)} lines)")

    faults = []
    if share > arguments.max_pct:
        faults.append(f"{share:.2f}% of the other standard cells changed, at most {arguments.max_pct}%")
    if left:
        faults.append(f"{len(left)} banned instances left, first {left[0]} ({eco[left[0]][0]})")
    if macros_moved:
        faults.append(f"{len(macros_moved)} macros moved or removed, first {macros_moved[0]}")
    if pins_changed:
        faults.append(f"{len(pins_changed)} pins changed, first {pins_changed[0]}")
    if frozen_outline != eco_outline:
        faults.append("die area or rows changed")
    for fault in faults:
        print(f"ECO FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("ECO PASS: changed share, banned cells, macros, pins and outline within their limits")


if __name__ == "__main__":
    main()
