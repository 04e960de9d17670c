#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patch_loads.py   Routed loads of a metal patch against its drive table
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ROUTED = re.compile(r"^patch: (\S+)\s+(\S+)\s+(\d+) loads\s+([0-9.]+) fF\s+([0-9.]+) ps at (\S+)$")


def drive_table(path):
    """Estimated load and limit of each net in section 6 of the derivation's report."""
    table = {}
    inside = False
    for line in open(path).read().splitlines():
        if line.startswith("6 Drive check"):
            inside = True
            continue
        if inside and re.match(r"^\d+ ", line):
            break
        words = line.split()
        if not inside or len(words) != 10 or not re.match(r"^-?[0-9.]+$", words[-1]):
            continue
        table[words[0]] = {"driver": words[1], "estimate": float(words[7]), "limit": float(words[8])}
    if not table:
        raise ValueError(f"{path} has no drive table")
    return table


def routed_loads(path):
    """Load and worst slew of each net, as tests/checks/patch_nets.tcl prints them."""
    routed = {}
    for line in open(path).read().splitlines():
        match = ROUTED.match(line)
        if match:
            routed[match.group(1)] = {"load": float(match.group(4)), "slew": float(match.group(5))}
    if not routed:
        raise ValueError(f"{path} has no routed net")
    return routed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drive", required=True, help="the derivation's report")
    parser.add_argument("--routed", required=True, help="log of tests/checks/patch_nets.tcl")
    arguments = parser.parse_args()

    try:
        table = drive_table(arguments.drive)
        routed = routed_loads(arguments.routed)
    except (OSError, ValueError) as error:
        print(f"LOADS FAIL: {error}")
        sys.exit(1)

    problems = []
    print(f"{'net':<26} {'estimate':>9} {'routed':>9} {'limit':>9} {'slew':>8}")
    for net in sorted(table):
        if net not in routed:
            problems.append(f"{net} is in the drive table and has no routed load")
            continue
        entry = table[net]
        load = routed[net]["load"]
        print(f"{net:<26} {entry['estimate']:7.2f} fF {load:6.2f} fF {entry['limit']:6.2f} fF "
              f"{routed[net]['slew']:5.1f} ps")
        if load > entry["limit"]:
            problems.append(f"{net} routed load {load:.2f} fF over its drive limit {entry['limit']:.2f} fF")

    worst = max(table, key=lambda net: routed.get(net, {"load": 0})["load"] - table[net]["estimate"])
    if worst in routed:
        print(f"loads: {len(table)} nets, greatest rise over the estimate "
              f"{routed[worst]['load'] - table[worst]['estimate']:+.2f} fF on {worst}")
    for problem in problems:
        print(f"LOADS FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("LOADS PASS: every routed load of the patch is within the drive limit that the derivation set")


if __name__ == "__main__":
    main()
