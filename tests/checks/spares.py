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


def read_map(path):
    """Spare of every gate that a metal-only ECO mapped, the map's third column."""
    names = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError(f"{path} not read ({error.strerror})")
    for line in lines:
        words = line.split()
        if len(words) < 3 or words[2] == "spare":
            continue
        if not SPARE.match(words[2]):
            raise LayoutError(f"{path}: {words[2]} in the spare column is no spare cell")
        names.add(words[2])
    if not names:
        raise LayoutError(f"{path} maps no gate to a spare")
    return names


def differences(frozen, eco, used=frozenset()):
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
        if name in used:
            continue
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
    parser.add_argument("--used-map", metavar="MAP",
                        help="spare map of a metal-only ECO, whose spares may change their pin connections")
    arguments = parser.parse_args()

    problems = []
    used = set()
    if arguments.used_map:
        try:
            used = read_map(arguments.used_map)
        except LayoutError as error:
            print(f"SPARES FAIL: {error}")
            sys.exit(1)
    unseen = set(used)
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
        found = differences(frozen, eco, used)
        changed = len({line.split()[0] for line in found})
        beyond = " outside the map" if used else ""
        print(f"spares: {design} {cells} spare cells and {ties} ties, {changed} changed{beyond}")
        print(f"spares: {frozen_path} against {eco_path}")
        if cells == 0 or ties == 0:
            problems.append(f"{design}: {frozen_path} holds {cells} spare cells and {ties} ties")

        # A mapped spare whose pins stayed as they were shows a map of
        # another layout
        for name in sorted(used & set(frozen) & set(eco)):
            unseen.discard(name)
            if frozen[name]["pins"] == eco[name]["pins"]:
                problems.append(f"{design}: {name} is mapped in {arguments.used_map}, and its pins are unchanged")
            else:
                print(f"spares: {design} {name} rewired, mapped in {arguments.used_map}")
        for line in found[:SHOWN]:
            problems.append(f"{design}: {line}")
        if len(found) > SHOWN:
            problems.append(f"{design}: {len(found) - SHOWN} more differences")

    for name in sorted(unseen):
        problems.append(f"{name} is mapped in {arguments.used_map}, and is a spare of no level given")

    for problem in problems:
        print(f"SPARES FAIL: {problem}")
    if problems:
        sys.exit(1)
    if used:
        print(f"SPARES PASS: every spare cell and tie has the same master and place after the ECO, "
              f"and only the {len(used)} spares of {arguments.used_map} changed nets")
    else:
        print("SPARES PASS: every spare cell and tie has the same master, place and nets after the ECO")


if __name__ == "__main__":
    main()
