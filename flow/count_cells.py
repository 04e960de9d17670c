#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_cells.py   Cell count and Vt shares of a synthesized netlist
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.32

ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py CELL_REPORT")
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "macro": 0}
    areas = dict.fromkeys(counts, 0.0)
    flops = 0
    for line in Path(sys.argv[1]).read_text().splitlines():
        match = ROW.match(line)
        if not match:
            continue
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        if "_ASAP7_" in cell:
            flavour = next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), None)
        elif cell.startswith("fake"):
            flavour = "macro"
        else:
            continue
        counts[flavour] += count
        areas[flavour] += area
        if cell.startswith(("DFF", "SDF")):
            flops += count
    cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
    if cells == 0:
        sys.exit("count_cells.py: no cells in the report")
    share = counts["SLVT"] / cells
    print(f"cells {cells} (flops {flops}), macros {counts['macro']}")
    print(f"cell area {areas['LVT'] + areas['RVT'] + areas['SLVT']:.1f} um2, macro area {areas['macro']:.1f} um2")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:<5} {counts[flavour]:>7} cells {100 * counts[flavour] / cells:5.1f}%")
    if share > SLVT_LIMIT:
        print(f"CHECK FAIL SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
