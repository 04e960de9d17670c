#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bumps.py   Bump pattern on the M9 straps, as sign-off sources
# ----------------------------------------------------------------------------

import argparse
import re
from pathlib import Path


def straps(def_text, net):
    """Centre lines of the net's M9 stripes, as x in microns."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    start = re.search(rf"\n\s*- {net} ", special).start()
    following = re.compile(r"\n\s*- ").search(special, start + 1)
    end = following.start() if following else -1
    body = special[start:end if end > 0 else len(special)]
    found = set()
    stripe = re.compile(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+|\*) \d+ \)")
    for match in stripe.finditer(body):
        if match.group(2) in ("*", match.group(1)):
            found.add(int(match.group(1)) / units)
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="bump pattern of the cluster's supplies")
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=43.2)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--points", type=int, default=5)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    height = int(die.group(4)) / units

    # Each net takes the straps and rows on a lattice of the bump pitch, the
    # second net's lattice half a pitch along in both directions, so that the
    # two nets form a checkerboard whatever the strap pitch
    half = arguments.pitch / 2
    step = arguments.pad / (arguments.points - 1)
    lines = []
    for index, net in enumerate(["VDD", "VSS"]):
        found = straps(text, net)
        origin = found[0] + index * half
        columns = [x for x in found if abs((x - origin) / arguments.pitch - round((x - origin) / arguments.pitch)) < 1e-6]
        rows = []
        y = half / 2 + index * half
        while y < height:
            rows.append(y)
            y += arguments.pitch
        bumps = []
        count = 0
        for x in columns:
            for row in rows:
                points = []
                for point in range(arguments.points):
                    along = row - arguments.pad / 2 + point * step
                    if 0.0 < along < height:
                        points.append(f'["M9", {x:.3f}, {along:.3f}]')
                count += len(points)
                bumps.append("    " + ", ".join(points))
        lines.append(f"sources.{net} = [\n" + ",\n".join(bumps) + "\n]")
        print(f"# {net}: {len(columns)} straps by {len(rows)} rows of bumps, {count} points")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
