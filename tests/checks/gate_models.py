#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_models.py   Run-time cell models for gate-level simulation
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SOURCES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]

# Flop and latch outputs of the kit's models ("buf (QN, int_fwire_IQN);")
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the run-time copies")
    parser.add_argument("--delay", default="0.05", help="flop output delay in ns")
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The models have zero delay, so a flop whose edge comes through a clock
    # gate or tree buffer a few steps late could take its neighbour's new
    # value. A small delay on every flop and latch output rules that out.
    text = []
    for name in SOURCES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"gate models: {path} not found")
        text.append(path.read_text())
    text = "\n".join(text)
    delayed, count = OUTPUT_BUFFER.subn(rf"\1buf #({arguments.delay}) (\2, \3);", text)
    if count < 20:
        sys.exit(f"gate models: only {count} flop outputs found to delay")

    files = []
    for flavour in FLAVOURS:
        target = out / f"cells_{flavour}.v"
        body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", delayed)
        target.write_text(f"// Run-time copy for the {flavour} flavour, written by gate_models.py\n" + body)
        files.append(str(target))
    (out / "cells.f").write_text("".join(f"-v {name}\n" for name in files))
    print(f"gate models: {count} flop and latch outputs delayed by {arguments.delay} ns, {len(files)} flavours")


if __name__ == "__main__":
    main()
