#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py   SLVT share of the placed cells of each level
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import LayoutError, is_block, is_physical_only, read_def, read_lefs

# Cell name suffix of each threshold flavour
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="DEF of each level")
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        layouts = [read_def(path) for path in arguments.defs]
    except LayoutError as error:
        sys.exit(f"SLVT FAIL: {error}")

    problems = []
    print(f"{'level':<16} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'SLVT %':>7}")
    for layout in layouts:
        counts = {"SL": 0, "L": 0, "R": 0}
        for name, master, status in layout.components:
            if master not in masters:
                problems.append(f"{layout.design}: no LEF for {master}")
                break
            if is_physical_only(masters[master]) or is_block(masters[master]):
                continue
            if status == "UNPLACED":
                problems.append(f"{layout.design}: {name} is not placed")
                break
            flavour = FLAVOUR.search(master)
            if not flavour:
                problems.append(f"{layout.design}: {master} has no threshold flavour")
                break
            counts[flavour.group(1)] += 1
        cells = sum(counts.values())
        if cells == 0:
            problems.append(f"{layout.design}: no placed cells")
            continue
        share = 100.0 * counts["SL"] / cells
        print(f"{layout.design:<16} {cells:7d} {counts['SL']:6d} {counts['L']:6d} {counts['R']:6d} {share:7.1f}")
        if share > arguments.max_pct:
            problems.append(f"{layout.design}: SLVT {share:.1f}% of cells, over {arguments.max_pct:.0f}%")
    print("Placed cells only; taps, fill, decap, macros and partitions are not counted.")

    for problem in problems:
        print(f"SLVT FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"SLVT PASS: at most {arguments.max_pct:.0f}% at each level")


if __name__ == "__main__":
    main()
