#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_tree.py   Clock insertion and skew at the slow and fast corners
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")


def read_arrivals(path):
    if not Path(path).is_file():
        raise ValueError(f"{path} not found")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no clock pin")
    arrivals = []
    for row in rows:
        try:
            arrivals.append((row["pin"], row["cell"], float(row["arrival_ps"])))
        except (KeyError, TypeError, ValueError):
            raise ValueError(f"{path}: unreadable line {row}")
    return arrivals


def spread(values):
    return max(values) - min(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["partition", "cluster"])
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "ARRIVALS"))
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, from the cluster clk pin")
    parser.add_argument("--max-skew-partition", type=float, required=True, help="ps")
    parser.add_argument("--max-skew-cluster", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    problems = []
    names = [name for name, _ in arguments.corner]
    if "slow" not in names or "fast" not in names:
        problems.append("both the slow and the fast corner are needed")

    for corner, path in arguments.corner:
        try:
            arrivals = read_arrivals(path)
        except ValueError as error:
            problems.append(str(error))
            continue

        # Skew among flops; the macros' clock pins are shown apart
        flops = [(pin, arrival) for pin, cell, arrival in arrivals if FLOP.match(cell)]
        macros = [arrival for pin, cell, arrival in arrivals if not FLOP.match(cell)]
        groups = {}
        for pin, arrival in flops:
            owner = pin.split("/")[0] if arguments.level == "cluster" and "u_partition" in pin.split("/")[0] else ""
            groups.setdefault(owner, []).append(arrival)
        insertion = max(arrival for _, _, arrival in arrivals)
        print(f"{corner}: {len(flops)} flops, {len(macros)} macro clock pins, insertion {insertion:.1f} ps")
        if macros:
            print(f"{corner}: macro clock pins {min(macros):.1f} to {max(macros):.1f} ps (not judged for skew)")

        if arguments.level == "partition":
            skew = spread(groups.get("", []))
            print(f"{corner}: skew within the partition {skew:.1f} ps (limit {arguments.max_skew_partition:.0f}); "
                  f"insertion from its own clk pin is not judged")
            if skew > arguments.max_skew_partition:
                problems.append(f"{corner}: partition skew {skew:.1f} ps over {arguments.max_skew_partition:.0f}")
            continue

        partitions = {owner: values for owner, values in groups.items() if owner}
        if not partitions:
            problems.append(f"{corner}: no flop of a partition in the arrivals; the timing was not flat")
        for owner, values in sorted(partitions.items()):
            skew = spread(values)
            print(f"{corner}: skew within {owner} {skew:.1f} ps over {len(values)} flops")
            if skew > arguments.max_skew_partition:
                problems.append(f"{corner}: skew within {owner} {skew:.1f} ps over {arguments.max_skew_partition:.0f}")
        skew = spread([arrival for _, arrival in flops])
        print(f"{corner}: skew across the cluster {skew:.1f} ps (limit {arguments.max_skew_cluster:.0f}), "
              f"insertion limit {arguments.max_insertion:.0f}")
        if skew > arguments.max_skew_cluster:
            problems.append(f"{corner}: skew across the cluster {skew:.1f} ps over {arguments.max_skew_cluster:.0f}")
        if insertion > arguments.max_insertion:
            problems.append(f"{corner}: insertion {insertion:.1f} ps over {arguments.max_insertion:.0f}")

    for problem in problems:
        print(f"CLOCK FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("CLOCK PASS")


if __name__ == "__main__":
    main()
