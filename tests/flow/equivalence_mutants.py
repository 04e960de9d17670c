#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_mutants.py   Bad inputs for the equivalence check
# ----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path


def changed_gate(netlist, cell, replacement):
    text = netlist.read_text()
    match = re.search(rf"^\s*{re.escape(cell)}\s+(\S+)\s*\(", text, re.M)
    if match is None:
        sys.exit(f"mutants: no {cell} in {netlist}")
    start = match.start() + match.group(0).index(cell)
    text = text[:start] + replacement + text[start + len(cell):]
    return text, match.group(1)


# The indexed read of the named array reads one element past the end of a
# shortened copy, so the reference holds x for the last index
def shortened_read(reference, array):
    text = reference.read_text()
    cells = re.finditer(
        r"\\\$shiftx\s+#\((?P<parameters>[^;]*?)\)\s*(?P<name>\S+)\s*\("
        r"\s*\.A\((?P<data>[^;]*?)\),(?P<rest>[^;]*?\.Y\((?P<output>[^;]*?)\)\s*\);)",
        text,
    )
    match = next((cell for cell in cells if cell.group("data").strip() == array), None)
    if match is None:
        sys.exit(f"mutants: no indexed read of {array} in {reference}")
    data = match.group("data").strip()

    parameters = match.group("parameters")
    data_width = int(re.search(r"\.A_WIDTH\(32'd(\d+)\)", parameters).group(1))
    element = int(re.search(r"\.Y_WIDTH\(32'd(\d+)\)", parameters).group(1))
    short = data_width - element
    parameters = parameters.replace(f".A_WIDTH(32'd{data_width})", f".A_WIDTH(32'd{short})")

    cell = (f"\\$shiftx  #({parameters}) {match.group('name')} (\n"
            f"    .A({data} [{short - 1}:0]),{match.group('rest')}")
    return text[:match.start()] + cell + text[match.end():], match.group("name")


def main():
    parser = argparse.ArgumentParser(description="write a changed netlist and a reference with an x")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--replacement", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--array", default="\\u_tree_loader.entry_buffer", help="array of the shortened read")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    reference = Path(arguments.reference)
    netlist = Path(arguments.netlist)

    # One gate changed
    text, instance = changed_gate(netlist, arguments.cell, arguments.replacement)
    (out / "gate_netlist.v").write_text(text)
    print(f"mutants: {instance} {arguments.cell} -> {arguments.replacement} in {out / 'gate_netlist.v'}")

    # An x that the netlist can reach
    text, instance = shortened_read(reference, arguments.array)
    (out / "x_reference.v").write_text(text)
    shutil.copy(f"{reference}.boxes", out / "x_reference.v.boxes")
    print(f"mutants: {instance} reads past the end of {arguments.array} in {out / 'x_reference.v'}")


if __name__ == "__main__":
    main()
