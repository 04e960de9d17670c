#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_def.py   Routed nets spliced into a patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        raise ValueError(f"no {name} section")
    return start, end


def statements(lines, start, end):
    """Statements of a section by name, each as its list of lines."""
    found = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            found[name] = []
            order.append(name)
        if name is None:
            raise ValueError(f"line outside a statement: {line.strip()}")
        found[name].append(line)
    return found, order


def connections(statement):
    text = " ".join(statement)
    head = text.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head))


def routed(statement):
    return any("ROUTED" in line for line in statement)


def words(statement):
    return " ".join(statement).split()


def main():
    parser = argparse.ArgumentParser(description="splice routed nets from a scratch DEF into a patched DEF")
    parser.add_argument("--start", required=True, help="DEF before the patch")
    parser.add_argument("--patched", required=True, help="DEF with the patch and the touched nets unrouted")
    parser.add_argument("--scratch", required=True, help="DEF in which the touched nets are routed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    touched = [line.strip() for line in Path(arguments.nets).read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    faults = []
    try:
        start = Path(arguments.start).read_text().splitlines()
        patched = Path(arguments.patched).read_text().splitlines()
        scratch = Path(arguments.scratch).read_text().splitlines()
        start_nets, _ = statements(start, *section(start, "NETS"))
        patched_span = section(patched, "NETS")
        patched_nets, order = statements(patched, *patched_span)
        scratch_nets, _ = statements(scratch, *section(scratch, "NETS"))
        patched_vias_span = section(patched, "VIAS")
        patched_vias, _ = statements(patched, *patched_vias_span)
        scratch_vias, via_order = statements(scratch, *section(scratch, "VIAS"))
    except (OSError, ValueError) as error:
        print(f"CHECK FAIL splice: {error}")
        return 1

    # Touched nets from the scratch session, with the patched connections
    for name in touched:
        if name not in patched_nets or name not in scratch_nets:
            faults.append(f"touched net {name} is missing from the patched or the scratch DEF")
            continue
        if connections(patched_nets[name]) != connections(scratch_nets[name]):
            faults.append(f"net {name} connects other pins in the scratch DEF")
        if routed(patched_nets[name]):
            faults.append(f"net {name} still has wires in the patched DEF")
        if len(connections(scratch_nets[name])) > 1 and not routed(scratch_nets[name]):
            faults.append(f"net {name} is not routed in the scratch DEF")
        patched_nets[name] = scratch_nets[name]

    # Every other net keeps the wiring it had before the patch
    held = 0
    for name in order:
        if name in touched:
            continue
        if name not in start_nets:
            faults.append(f"net {name} is new but was not routed")
        elif words(start_nets[name]) != words(patched_nets[name]):
            faults.append(f"net {name} differs from the start DEF but was not touched")
        else:
            held += 1
    for name in start_nets:
        if name not in patched_nets:
            faults.append(f"net {name} of the start DEF is gone")

    # Vias that the router used and the patched DEF lacks
    added = [name for name in via_order if name not in patched_vias]

    for fault in faults[:40]:
        print(f"CHECK FAIL splice: {fault}")
    if faults:
        print(f"splice: {len(faults)} faults, nothing written")
        return 1

    via_start, via_end = patched_vias_span
    net_start, net_end = patched_span
    lines = patched[:via_start]
    lines.append(re.sub(r"\d+", str(len(patched_vias) + len(added)), patched[via_start], count=1))
    lines += patched[via_start + 1:via_end]
    for name in added:
        lines += scratch_vias[name]
    lines += patched[via_end:net_start + 1]
    for name in order:
        lines += patched_nets[name]
    lines += patched[net_end:]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"CHECK PASS splice: {len(touched)} touched nets spliced, {held} nets as they were, "
          f"{len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
