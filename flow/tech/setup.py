#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# setup.py   ASAP7 technology set-up for each kit variant
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
LEF_DIR = PLATFORM / "lef"
LIB_DIR = PLATFORM / "lib" / "NLDM"

TECH_LEF = LEF_DIR / "asap7_tech_1x_201209.lef"
GDS_DIR = PLATFORM / "gds"
KLAYOUT_TECH = PLATFORM / "KLayout" / "asap7.lyt"
SET_RC = PLATFORM / "setRC.tcl"
RCX_RULES = PLATFORM / "rcx_patterns.rules"

SITE = "asap7sc7p5t"

# Vt flavour, cell-name suffix and LEF tag
FLAVOURS = {
    "LVT":  ("L",  "L"),
    "RVT":  ("R",  "R"),
    "SLVT": ("SL", "SL"),
}

# Corner role, Liberty tag, operating point
CORNERS = {
    "slow":    ("SS", "0.63 V 100 C"),
    "typical": ("TT", "0.70 V 25 C"),
    "fast":    ("FF", "0.77 V 0 C"),
}

LIB_GROUPS = [
    ("AO",     "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA",     "211120", ".lib.gz"),
    ("SEQ",    "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
]

MACROS = [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
]

# ----------------------------------------------------------------------------
# Variants
# ----------------------------------------------------------------------------

# The kit update raises wire capacitance on M1 to M7 and bans two cell groups.
# The base variant already bans the same cells, so the frozen netlist holds
# none of them and the update needs no cell swap.
VARIANTS = {
    "base":   {"capacitance_scale": 1.00},
    "update": {"capacitance_scale": 1.15},
}

SCALED_LAYERS = [f"M{index}" for index in range(1, 8)]

# Scan-incompatible and unwanted sequential cells, every variant
SEQUENTIAL_BANS = [
    "DFFHQx4_*",
    "DFFLQ*",
    "DFFASRHQNx1_*",
    "DHLx*",
    "DLLx*",
    "SDFL*",
]

# Cells that synthesis must not infer; layout swaps or keeps them itself
SYNTHESIS_ONLY_BANS = [
    "SDFH*",
    "ICG*",
]

CELL_NAME = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
AOI_NAME = re.compile(r"^(AOI|OAI)(\d+)(x|xp)")


# ----------------------------------------------------------------------------
# Liberty helpers
# ----------------------------------------------------------------------------

def open_text(path):
    if path.suffix == ".gz":
        import gzip
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def liberty_cells(path):
    names = []
    with open_text(path) as handle:
        for line in handle:
            match = CELL_NAME.match(line)
            if match:
                names.append(match.group(1))
    return names


def library_files(corner_tag, flavour):
    files = []
    for group, version, suffix in LIB_GROUPS:
        name = f"asap7sc7p5t_{group}_{flavour}_{corner_tag}_nldm_{version}{suffix}"
        files.append(LIB_DIR / name)
    return files


def drive_below_unit(cell):
    strength = cell.split("_")[0]
    return re.search(r"xp\d+$", strength) is not None


def wide_inverting_complex(cell):
    match = AOI_NAME.match(cell)
    if not match:
        return False
    return sum(int(digit) for digit in match.group(2)) >= 6


def banned_by_update(cells):
    banned = []
    for cell in cells:
        slvt = cell.endswith("_SL")
        if slvt and drive_below_unit(cell):
            banned.append(cell)
        elif wide_inverting_complex(cell):
            banned.append(cell)
    return sorted(set(banned))


# ----------------------------------------------------------------------------
# RC
# ----------------------------------------------------------------------------

def scaled_set_rc(scale):
    lines = [
        "# " + "-" * 76,
        "# set_rc.tcl   Layer and wire RC of this kit variant",
        "# " + "-" * 76,
        "",
        f"# Written by flow/tech/setup.py from the kit's values, capacitance x {scale:.2f} on M1 to M7",
        "",
    ]
    layer_line = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)")
    wire_line = re.compile(r"^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)")
    for raw in SET_RC.read_text().splitlines():
        line = raw.strip()
        layer = layer_line.match(line)
        wire = wire_line.match(line)
        if layer:
            name, resistance, capacitance = layer.groups()
            factor = scale if name in SCALED_LAYERS else 1.0
            value = float(capacitance) * factor
            lines.append(f"set_layer_rc -layer {name:<3} -resistance {resistance} -capacitance {value:.6e}")
        elif wire:
            kind, resistance, capacitance = wire.groups()
            value = float(capacitance) * scale
            lines.append(f"set_wire_rc {kind:<7} -resistance {resistance} -capacitance {value:.6e}")
        elif line.startswith("set_layer_rc -via"):
            lines.append(line)
    return "\n".join(lines) + "\n"


def scaled_rcx_rules(scale, target):
    # Columns two and three of each DIST row are coupling and ground
    # capacitance; RESOVER tables carry resistance only and stay as they are.
    header = re.compile(r"^Metal (\d+) (\S+)")
    metal = 0
    section = ""
    with open(RCX_RULES) as source, open(target, "w") as sink:
        for line in source:
            match = header.match(line)
            if match:
                metal = int(match.group(1))
                section = match.group(2)
                sink.write(line)
                continue
            fields = line.split()
            scalable = (1 <= metal <= 7 and section != "RESOVER" and len(fields) == 4
                        and not line.startswith(("DIST", "END", "WIDTH")))
            if scalable:
                try:
                    values = [float(field) for field in fields]
                except ValueError:
                    sink.write(line)
                    continue
                values[1] *= scale
                values[2] *= scale
                sink.write(f"{fields[0]} {values[1]:g} {values[2]:g} {fields[3]}\n")
            else:
                sink.write(line)


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(str(item) for item in items) + "]"


def make_list(items):
    return " \\\n    ".join(str(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description="ASAP7 set-up for one kit variant")
    parser.add_argument("--variant", choices=sorted(VARIANTS), default="base")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"],
                        help="Vt flavours, the first gives taps, ties and fillers")
    parser.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    settings = VARIANTS[arguments.variant]
    scale = settings["capacitance_scale"]

    for path in [TECH_LEF, SET_RC, RCX_RULES]:
        if not path.exists():
            sys.exit(f"setup.py: missing kit file {path}")

    # Cell views
    primary = FLAVOURS[arguments.vt[0]][0]
    cell_lefs = [LEF_DIR / f"asap7sc7p5t_28_{FLAVOURS[vt][1]}_1x_220121a.lef" for vt in arguments.vt]
    macro_lefs = [LEF_DIR / f"{macro}.lef" for macro in MACROS]
    macro_libs = [LIB_DIR / f"{macro}.lib" for macro in MACROS]
    cell_gds = [GDS_DIR / f"asap7sc7p5t_28_{FLAVOURS[vt][1]}_220121a.gds" for vt in arguments.vt]

    libraries = {}
    for role, (tag, _) in CORNERS.items():
        files = []
        for vt in arguments.vt:
            files += library_files(tag, vt)
        libraries[role] = files

    for path in cell_lefs + macro_lefs + macro_libs + cell_gds + [KLAYOUT_TECH] + sum(libraries.values(), []):
        if not path.exists():
            sys.exit(f"setup.py: missing kit file {path}")

    # Dont-use list
    cells = []
    for path in libraries["slow"]:
        cells += liberty_cells(path)
    update_bans = banned_by_update(cells)
    dont_use = update_bans + SEQUENTIAL_BANS
    synthesis_dont_use = dont_use + SYNTHESIS_ONLY_BANS

    # RC
    set_rc = out / "set_rc.tcl"
    set_rc.write_text(scaled_set_rc(scale))
    if scale == 1.0:
        rcx_rules = RCX_RULES
    else:
        rcx_rules = out / "rcx_patterns.rules"
        scaled_rcx_rules(scale, rcx_rules)

    # Tcl configuration
    tcl = [
        "# " + "-" * 76,
        "# tech.tcl   Run-time technology settings",
        "# " + "-" * 76,
        "",
        f"# Written by flow/tech/setup.py, variant {arguments.variant}",
        "",
        f"set tech(variant)          {arguments.variant}",
        f"set tech(site)             {SITE}",
        f"set tech(tap_cell)         TAPCELL_ASAP7_75t_{primary}",
        f"set tech(tie_high)         {{TIEHIx1_ASAP7_75t_{primary} H}}",
        f"set tech(tie_low)          {{TIELOx1_ASAP7_75t_{primary} L}}",
        f"set tech(buffer)           BUFx2_ASAP7_75t_{primary}",
        f"set tech(buffer_pins)      {{A Y}}",
        f"set tech(tech_lef)         {TECH_LEF}",
        f"set tech(set_rc)           {set_rc.resolve()}",
        f"set tech(rcx_rules)        {Path(rcx_rules).resolve()}",
        f"set tech(make_tracks)      {PLATFORM / 'openRoad' / 'make_tracks.tcl'}",
        f"set tech(capacitance_scale) {scale:.2f}",
        f"set tech(cell_lefs)        {tcl_list(cell_lefs)}",
        f"set tech(macro_lefs)       {tcl_list(macro_lefs)}",
        f"set tech(macro_libs)       {tcl_list(macro_libs)}",
    ]
    for role, files in libraries.items():
        key = f"tech(libs,{role})"
        tcl.append(f"set {key:<24} {tcl_list(files)}")
    tcl.append(f"set tech(dont_use)         {tcl_list(dont_use)}")
    tcl.append(f"set tech(synthesis_dont_use) {tcl_list(synthesis_dont_use)}")
    # Each plain flop and its scan twin, same drive and flavour
    pairs = []
    for vt in arguments.vt:
        suffix = FLAVOURS[vt][0]
        for size in (1, 2, 3):
            pairs.append(f"{{DFFHQNx{size}_ASAP7_75t_{suffix} SDFHx{size}_ASAP7_75t_{suffix}}}")
    tcl.append(f"set tech(scan_pairs)       {tcl_list(pairs)}")
    # Fillers of every flavour, since a row gap next to a cell takes one of
    # the same implant
    fillers = [f"{name}_ASAP7_75t_{FLAVOURS[vt][0]}" for vt in arguments.vt for name in
               ["DECAPx10", "DECAPx6", "DECAPx4", "DECAPx2", "DECAPx1", "FILLER", "FILLERxp5"]]
    tcl.append(f"set tech(fill_cells)       {tcl_list(fillers)}")
    (out / "tech.tcl").write_text("\n".join(tcl) + "\n")

    # Make configuration
    mk = [
        "# " + "-" * 76,
        "# tech.mk   Run-time technology settings for make",
        "# " + "-" * 76,
        "",
        f"# Written by flow/tech/setup.py, variant {arguments.variant}",
        "",
        f"TECH_VARIANT   = {arguments.variant}",
        f"TECH_LEF       = {TECH_LEF}",
        f"TECH_SET_RC    = {set_rc.resolve()}",
        f"TECH_RCX_RULES = {Path(rcx_rules).resolve()}",
        f"CELL_LEFS      = {make_list(cell_lefs)}",
        f"MACRO_LEFS     = {make_list(macro_lefs)}",
        f"MACRO_LIBS     = {make_list(macro_libs)}",
        f"CELL_GDS       = {make_list(cell_gds)}",
        f"KLAYOUT_TECH   = {KLAYOUT_TECH}",
    ]
    for role, files in libraries.items():
        mk.append(f"LIBS_{role.upper():<8} = {make_list(files)}")
    (out / "tech.mk").write_text("\n".join(mk) + "\n")

    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    print(f"setup.py: variant {arguments.variant}, {len(update_bans)} cells banned for the update, "
          f"wire capacitance x {scale:.2f} on {SCALED_LAYERS[0]} to {SCALED_LAYERS[-1]}, "
          f"written to {out}")


if __name__ == "__main__":
    main()
