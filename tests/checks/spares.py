#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py   Spare cells of the frozen and ECO'd layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import LayoutError, read_def

SPARE = re.compile(r"^spare_g\d+_")
TIE = re.compile(r"^spare_g\d+_tie_\d+$")

# Differences printed per level before the rest are only counted
SHOWN = 20


def spare_state(layout):
    """Master, place and signal pins' nets of every spare_* instance."""
    pins = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if SPARE.match(instance):
                pins.setdefault(instance, {})[pin] = net
    status = {name: state for name, _, state in layout.components}
    spares = {}
    for name, master, _ in layout.components:
        if SPARE.match(name):
            x, y, orient = layout.places.get(name, (None, None, None))
            spares[name] = {
                "master": master,
                "place": f"( {x} {y} ) {orient} {status[name]}",
                "pins": pins.get(name, {}),
            }
    return spares


def differences(frozen, eco):
    found = []
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            found.append(f"{name} is missing from the ECO'd layout")
            continue
        if name not in frozen:
            found.append(f"{name} appears only in the ECO'd layout")
            continue
        before, after = frozen[name], eco[name]
        if before["master"] != after["master"]:
            found.append(f"{name} master {after['master']}, was {before['master']}")
        if before["place"] != after["place"]:
            found.append(f"{name} placement {after['place']}, was {before['place']}")
        for pin in sorted(set(before["pins"]) | set(after["pins"])):
            was = before["pins"].get(pin, "no net")
            now = after["pins"].get(pin, "no net")
            if was != now:
                found.append(f"{name} pin {pin} on {now}, was {was}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("FROZEN_DEF", "ECO_DEF"),
                        help="frozen layout and the kit update ECO's layout of one level")
    arguments = parser.parse_args()

    problems = []
    for frozen_path, eco_path in arguments.level:
        try:
            frozen_layout = read_def(frozen_path, connections=True)
            eco_layout = read_def(eco_path, connections=True)
        except LayoutError as error:
            problems.append(str(error))
            continue
        design = frozen_layout.design
        if eco_layout.design != design:
            problems.append(f"{eco_path} is of {eco_layout.design}, {frozen_path} of {design}")
            continue
        frozen = spare_state(frozen_layout)
        eco = spare_state(eco_layout)

        ties = sum(1 for name in frozen if TIE.match(name))
        cells = len(frozen) - ties
        found = differences(frozen, eco)
        changed = len({line.split()[0] for line in found})
        print(f"spares: {design} {cells} spare cells and {ties} ties, {changed} changed")
        print(f"spares: {frozen_path} against {eco_path}")
        if cells == 0 or ties == 0:
            problems.append(f"{design}: {frozen_path} holds {cells} spare cells and {ties} ties")
        for line in found[:SHOWN]:
            problems.append(f"{design}: {line}")
        if len(found) > SHOWN:
            problems.append(f"{design}: {len(found) - SHOWN} more differences")

    for problem in problems:
        print(f"SPARES FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("SPARES PASS: every spare cell and tie has the same master, place and nets after the ECO")


if __name__ == "__main__":
    main()
