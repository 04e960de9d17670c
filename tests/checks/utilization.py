#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilization.py   Utilization and cell counts of both levels
# ----------------------------------------------------------------------------

import argparse
import sys

from layout_files import (LayoutError, core_box, is_block, is_physical_only, is_tap, read_def, read_lefs,
                          read_site_sizes)


def figures(layout, masters):
    missing = sorted({master for _, master, _ in layout.components if master not in masters})
    if missing:
        raise LayoutError(f"{layout.design}: no LEF for {', '.join(missing[:5])}")
    left, bottom, right, top = core_box(layout, masters)
    core = (right - left) * (top - bottom)
    cells = [(name, masters[master]) for name, master, _ in layout.components
             if not is_physical_only(masters[master]) and not is_block(masters[master])]
    taps = [masters[master] for _, master, _ in layout.components if is_tap(masters[master])]
    fill = [masters[master] for _, master, _ in layout.components
            if is_physical_only(masters[master]) and not is_tap(masters[master])]
    blocks = [(name, masters[master]) for name, master, _ in layout.components if is_block(masters[master])]
    unplaced = [name for name, _, status in layout.components if status == "UNPLACED"]
    cell_area = sum(master.area for _, master in cells)
    tap_area = sum(master.area for master in taps)
    block_area = sum(master.area for _, master in blocks)
    return {
        "design":      layout.design,
        "core":        core,
        "cells":       len(cells),
        "cell_area":   cell_area,
        "taps":        len(taps),
        "fill":        len(fill),
        "blocks":      blocks,
        "block_area":  block_area,
        "unplaced":    len(unplaced),
        "utilization": 100.0 * (cell_area + tap_area + block_area) / core,
        "free_density": 100.0 * (cell_area + tap_area) / (core - block_area),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--partition", required=True, help="DEF of the partition's latest stage")
    parser.add_argument("--partition-start", required=True, help="DEF of the partition's floorplan")
    parser.add_argument("--cluster", required=True, help="DEF of the cluster's latest stage")
    parser.add_argument("--start-target", type=float, required=True, help="partition starting utilization, %%")
    parser.add_argument("--start-tolerance", type=float, required=True, help="points either way")
    parser.add_argument("--cells-estimate", type=int, required=True, help="the requirements' estimate of cells in all")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        read_site_sizes(arguments.lef, masters)
        start = figures(read_def(arguments.partition_start), masters)
        partition = figures(read_def(arguments.partition), masters)
        cluster = figures(read_def(arguments.cluster), masters)
    except LayoutError as error:
        sys.exit(f"UTILIZATION FAIL: {error}")

    problems = []
    if start["design"] != "tsc_partition" or partition["design"] != "tsc_partition":
        problems.append("the partition DEFs are not of tsc_partition")
    if cluster["design"] != "tsc_cluster":
        problems.append(f"the cluster DEF is of {cluster['design']}")
    copies = sum(1 for _, master in cluster["blocks"] if master.name == "tsc_partition")
    if copies == 0:
        problems.append("the cluster DEF holds no tsc_partition")

    # Figures
    print(f"{'level':<22} {'core um2':>10} {'cells':>7} {'cell um2':>9} {'taps':>6} {'fill':>6} "
          f"{'macro um2':>10} {'util %':>7} {'free %':>7}")
    for label, level in (("tsc_partition start", start), ("tsc_partition", partition), ("tsc_cluster", cluster)):
        print(f"{label:<22} {level['core']:10.0f} {level['cells']:7d} {level['cell_area']:9.0f} "
              f"{level['taps']:6d} {level['fill']:6d} {level['block_area']:10.0f} {level['utilization']:7.1f} "
              f"{level['free_density']:7.1f}")
        if level["unplaced"] and level is not start:
            problems.append(f"{label}: {level['unplaced']} components unplaced")
    total = copies * partition["cells"] + cluster["cells"]
    print(f"cells in all: {copies} x {partition['cells']} + {cluster['cells']} = {total} "
          f"(taps, fill, macros and partitions excluded)")
    print("Utilization counts cells, taps and macros over the core (the rows' outline); the free density")
    print("counts cells and taps over the core less its macros and partitions. Fill is left out of both.")

    # Targets
    start_logic = 100.0 * (start["cell_area"] + start["block_area"]) / start["core"]
    low = arguments.start_target - arguments.start_tolerance
    high = arguments.start_target + arguments.start_tolerance
    verdict = "meets" if low <= start_logic <= high else "misses"
    print(f"partition starting utilization {start_logic:.1f}% (cells and macros over the core) "
          f"{verdict} {low:.0f} to {high:.0f}%")
    if verdict == "misses":
        problems.append(f"partition starting utilization {start_logic:.1f}% lies outside {low:.0f} to {high:.0f}%")

    # The requirements give the cell count as an estimate, so it is reported
    # and not held
    print(f"cells in all {total}, against the requirements' estimate of about {arguments.cells_estimate}")

    for problem in problems:
        print(f"UTILIZATION FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
