# ---------------------------------------------------------------------------
# tsc_cluster_revc.toml   Revision C of the cluster on the updated kit
# ---------------------------------------------------------------------------

include  = "signoff/tsc_cluster.limits.toml"
design   = "eco/revision_c/design.json"
patience = 3

[files]
synth = "build/revision_c/synth.v"
def   = "build/tsc_cluster_revc/final.def"
gds   = "build/tsc_cluster_revc/final.gds"

# ---------------------------------------------------------------------------
# Updated kit
# ---------------------------------------------------------------------------

# The update keeps the kit's Liberty and raises wire capacitance by 15% on
# M1 to M7. Its extraction rules are written by flow/tech/setup.py
# (make build/update/tech/update/tech.mk) and serve every corner, as the
# kit's one set of rules does.
[[corner]]
name = "SS"
role = "slow"
rc   = "max"
rcx  = "build/update/tech/update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc   = "nom"
rcx  = "build/update/tech/update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc   = "min"
rcx  = "build/update/tech/update/rcx_patterns.rules"

# ---------------------------------------------------------------------------
# Frozen design
# ---------------------------------------------------------------------------

# Revision C is a metal-only change of revision B's layout, the one that is
# taped out: every cell, filler and tie cell stays where it is, and only the
# spare cells that the patch names change their connections.
[frozen]
start  = "build/tsc_cluster_revb/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "revision C is taken as a metal-only ECO on spare cells of revision B's taped-out layout"

# ---------------------------------------------------------------------------
# ECO targets
# ---------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO stage's list of touched nets: the patch's nets, the tie nets of
# the spares that it uses and the nets that its cuts leave
[[goal]]
figure = "nets_rerouted"
max    = 12

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsc_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsc_cluster.sdc"]

# ---------------------------------------------------------------------------
# Hardened partition and macros, with simulation models of our own
# ---------------------------------------------------------------------------

# The partition as its ECO left it, with views written on the update's
# extraction and its own sign-off run on the updated kit
[[macro]]
name   = "tsc_partition"
lef    = "build/tsc_partition_update/views/tsc_partition.lef"
gds    = "build/tsc_partition_update/final.gds"
lib    = { slow = "build/tsc_partition_update/views/tsc_partition_slow.lib", typical = "build/tsc_partition_update/views/tsc_partition_typical.lib", fast = "build/tsc_partition_update/views/tsc_partition_fast.lib" }
report = "build/signoff/tsc_partition_update/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ---------------------------------------------------------------------------
# Power sources
# ---------------------------------------------------------------------------

# Bumps on a 43.2 um checkerboard over the M9 straps: each supply takes every
# other strap of its own and every other row, so that the two supplies
# alternate 21.6 um apart. Each bump is a 16 um pad, five points along its
# strap. Written by python3 flow/tsc_cluster/bumps.py build/tsc_cluster/final.def
[power]
sources.VDD = [
    ["M9", 8.600, 2.800], ["M9", 8.600, 6.800], ["M9", 8.600, 10.800], ["M9", 8.600, 14.800], ["M9", 8.600, 18.800],
    ["M9", 8.600, 46.000], ["M9", 8.600, 50.000], ["M9", 8.600, 54.000], ["M9", 8.600, 58.000], ["M9", 8.600, 62.000],
    ["M9", 8.600, 89.200], ["M9", 8.600, 93.200], ["M9", 8.600, 97.200], ["M9", 8.600, 101.200], ["M9", 8.600, 105.200],
    ["M9", 8.600, 132.400], ["M9", 8.600, 136.400], ["M9", 8.600, 140.400], ["M9", 8.600, 144.400], ["M9", 8.600, 148.400],
    ["M9", 8.600, 175.600], ["M9", 8.600, 179.600], ["M9", 8.600, 183.600], ["M9", 8.600, 187.600], ["M9", 8.600, 191.600],
    ["M9", 8.600, 218.800], ["M9", 8.600, 222.800], ["M9", 8.600, 226.800], ["M9", 8.600, 230.800], ["M9", 8.600, 234.800],
    ["M9", 8.600, 262.000], ["M9", 8.600, 266.000], ["M9", 8.600, 270.000], ["M9", 8.600, 274.000], ["M9", 8.600, 278.000],
    ["M9", 51.800, 2.800], ["M9", 51.800, 6.800], ["M9", 51.800, 10.800], ["M9", 51.800, 14.800], ["M9", 51.800, 18.800],
    ["M9", 51.800, 46.000], ["M9", 51.800, 50.000], ["M9", 51.800, 54.000], ["M9", 51.800, 58.000], ["M9", 51.800, 62.000],
    ["M9", 51.800, 89.200], ["M9", 51.800, 93.200], ["M9", 51.800, 97.200], ["M9", 51.800, 101.200], ["M9", 51.800, 105.200],
    ["M9", 51.800, 132.400], ["M9", 51.800, 136.400], ["M9", 51.800, 140.400], ["M9", 51.800, 144.400], ["M9", 51.800, 148.400],
    ["M9", 51.800, 175.600], ["M9", 51.800, 179.600], ["M9", 51.800, 183.600], ["M9", 51.800, 187.600], ["M9", 51.800, 191.600],
    ["M9", 51.800, 218.800], ["M9", 51.800, 222.800], ["M9", 51.800, 226.800], ["M9", 51.800, 230.800], ["M9", 51.800, 234.800],
    ["M9", 51.800, 262.000], ["M9", 51.800, 266.000], ["M9", 51.800, 270.000], ["M9", 51.800, 274.000], ["M9", 51.800, 278.000],
    ["M9", 95.000, 2.800], ["M9", 95.000, 6.800], ["M9", 95.000, 10.800], ["M9", 95.000, 14.800], ["M9", 95.000, 18.800],
    ["M9", 95.000, 46.000], ["M9", 95.000, 50.000], ["M9", 95.000, 54.000], ["M9", 95.000, 58.000], ["M9", 95.000, 62.000],
    ["M9", 95.000, 89.200], ["M9", 95.000, 93.200], ["M9", 95.000, 97.200], ["M9", 95.000, 101.200], ["M9", 95.000, 105.200],
    ["M9", 95.000, 132.400], ["M9", 95.000, 136.400], ["M9", 95.000, 140.400], ["M9", 95.000, 144.400], ["M9", 95.000, 148.400],
    ["M9", 95.000, 175.600], ["M9", 95.000, 179.600], ["M9", 95.000, 183.600], ["M9", 95.000, 187.600], ["M9", 95.000, 191.600],
    ["M9", 95.000, 218.800], ["M9", 95.000, 222.800], ["M9", 95.000, 226.800], ["M9", 95.000, 230.800], ["M9", 95.000, 234.800],
    ["M9", 95.000, 262.000], ["M9", 95.000, 266.000], ["M9", 95.000, 270.000], ["M9", 95.000, 274.000], ["M9", 95.000, 278.000],
    ["M9", 138.200, 2.800], ["M9", 138.200, 6.800], ["M9", 138.200, 10.800], ["M9", 138.200, 14.800], ["M9", 138.200, 18.800],
    ["M9", 138.200, 46.000], ["M9", 138.200, 50.000], ["M9", 138.200, 54.000], ["M9", 138.200, 58.000], ["M9", 138.200, 62.000],
    ["M9", 138.200, 89.200], ["M9", 138.200, 93.200], ["M9", 138.200, 97.200], ["M9", 138.200, 101.200], ["M9", 138.200, 105.200],
    ["M9", 138.200, 132.400], ["M9", 138.200, 136.400], ["M9", 138.200, 140.400], ["M9", 138.200, 144.400], ["M9", 138.200, 148.400],
    ["M9", 138.200, 175.600], ["M9", 138.200, 179.600], ["M9", 138.200, 183.600], ["M9", 138.200, 187.600], ["M9", 138.200, 191.600],
    ["M9", 138.200, 218.800], ["M9", 138.200, 222.800], ["M9", 138.200, 226.800], ["M9", 138.200, 230.800], ["M9", 138.200, 234.800],
    ["M9", 138.200, 262.000], ["M9", 138.200, 266.000], ["M9", 138.200, 270.000], ["M9", 138.200, 274.000], ["M9", 138.200, 278.000],
    ["M9", 181.400, 2.800], ["M9", 181.400, 6.800], ["M9", 181.400, 10.800], ["M9", 181.400, 14.800], ["M9", 181.400, 18.800],
    ["M9", 181.400, 46.000], ["M9", 181.400, 50.000], ["M9", 181.400, 54.000], ["M9", 181.400, 58.000], ["M9", 181.400, 62.000],
    ["M9", 181.400, 89.200], ["M9", 181.400, 93.200], ["M9", 181.400, 97.200], ["M9", 181.400, 101.200], ["M9", 181.400, 105.200],
    ["M9", 181.400, 132.400], ["M9", 181.400, 136.400], ["M9", 181.400, 140.400], ["M9", 181.400, 144.400], ["M9", 181.400, 148.400],
    ["M9", 181.400, 175.600], ["M9", 181.400, 179.600], ["M9", 181.400, 183.600], ["M9", 181.400, 187.600], ["M9", 181.400, 191.600],
    ["M9", 181.400, 218.800], ["M9", 181.400, 222.800], ["M9", 181.400, 226.800], ["M9", 181.400, 230.800], ["M9", 181.400, 234.800],
    ["M9", 181.400, 262.000], ["M9", 181.400, 266.000], ["M9", 181.400, 270.000], ["M9", 181.400, 274.000], ["M9", 181.400, 278.000],
    ["M9", 224.600, 2.800], ["M9", 224.600, 6.800], ["M9", 224.600, 10.800], ["M9", 224.600, 14.800], ["M9", 224.600, 18.800],
    ["M9", 224.600, 46.000], ["M9", 224.600, 50.000], ["M9", 224.600, 54.000], ["M9", 224.600, 58.000], ["M9", 224.600, 62.000],
    ["M9", 224.600, 89.200], ["M9", 224.600, 93.200], ["M9", 224.600, 97.200], ["M9", 224.600, 101.200], ["M9", 224.600, 105.200],
    ["M9", 224.600, 132.400], ["M9", 224.600, 136.400], ["M9", 224.600, 140.400], ["M9", 224.600, 144.400], ["M9", 224.600, 148.400],
    ["M9", 224.600, 175.600], ["M9", 224.600, 179.600], ["M9", 224.600, 183.600], ["M9", 224.600, 187.600], ["M9", 224.600, 191.600],
    ["M9", 224.600, 218.800], ["M9", 224.600, 222.800], ["M9", 224.600, 226.800], ["M9", 224.600, 230.800], ["M9", 224.600, 234.800],
    ["M9", 224.600, 262.000], ["M9", 224.600, 266.000], ["M9", 224.600, 270.000], ["M9", 224.600, 274.000], ["M9", 224.600, 278.000],
    ["M9", 267.800, 2.800], ["M9", 267.800, 6.800], ["M9", 267.800, 10.800], ["M9", 267.800, 14.800], ["M9", 267.800, 18.800],
    ["M9", 267.800, 46.000], ["M9", 267.800, 50.000], ["M9", 267.800, 54.000], ["M9", 267.800, 58.000], ["M9", 267.800, 62.000],
    ["M9", 267.800, 89.200], ["M9", 267.800, 93.200], ["M9", 267.800, 97.200], ["M9", 267.800, 101.200], ["M9", 267.800, 105.200],
    ["M9", 267.800, 132.400], ["M9", 267.800, 136.400], ["M9", 267.800, 140.400], ["M9", 267.800, 144.400], ["M9", 267.800, 148.400],
    ["M9", 267.800, 175.600], ["M9", 267.800, 179.600], ["M9", 267.800, 183.600], ["M9", 267.800, 187.600], ["M9", 267.800, 191.600],
    ["M9", 267.800, 218.800], ["M9", 267.800, 222.800], ["M9", 267.800, 226.800], ["M9", 267.800, 230.800], ["M9", 267.800, 234.800],
    ["M9", 267.800, 262.000], ["M9", 267.800, 266.000], ["M9", 267.800, 270.000], ["M9", 267.800, 274.000], ["M9", 267.800, 278.000],
    ["M9", 311.000, 2.800], ["M9", 311.000, 6.800], ["M9", 311.000, 10.800], ["M9", 311.000, 14.800], ["M9", 311.000, 18.800],
    ["M9", 311.000, 46.000], ["M9", 311.000, 50.000], ["M9", 311.000, 54.000], ["M9", 311.000, 58.000], ["M9", 311.000, 62.000],
    ["M9", 311.000, 89.200], ["M9", 311.000, 93.200], ["M9", 311.000, 97.200], ["M9", 311.000, 101.200], ["M9", 311.000, 105.200],
    ["M9", 311.000, 132.400], ["M9", 311.000, 136.400], ["M9", 311.000, 140.400], ["M9", 311.000, 144.400], ["M9", 311.000, 148.400],
    ["M9", 311.000, 175.600], ["M9", 311.000, 179.600], ["M9", 311.000, 183.600], ["M9", 311.000, 187.600], ["M9", 311.000, 191.600],
    ["M9", 311.000, 218.800], ["M9", 311.000, 222.800], ["M9", 311.000, 226.800], ["M9", 311.000, 230.800], ["M9", 311.000, 234.800],
    ["M9", 311.000, 262.000], ["M9", 311.000, 266.000], ["M9", 311.000, 270.000], ["M9", 311.000, 274.000], ["M9", 311.000, 278.000],
    ["M9", 354.200, 2.800], ["M9", 354.200, 6.800], ["M9", 354.200, 10.800], ["M9", 354.200, 14.800], ["M9", 354.200, 18.800],
    ["M9", 354.200, 46.000], ["M9", 354.200, 50.000], ["M9", 354.200, 54.000], ["M9", 354.200, 58.000], ["M9", 354.200, 62.000],
    ["M9", 354.200, 89.200], ["M9", 354.200, 93.200], ["M9", 354.200, 97.200], ["M9", 354.200, 101.200], ["M9", 354.200, 105.200],
    ["M9", 354.200, 132.400], ["M9", 354.200, 136.400], ["M9", 354.200, 140.400], ["M9", 354.200, 144.400], ["M9", 354.200, 148.400],
    ["M9", 354.200, 175.600], ["M9", 354.200, 179.600], ["M9", 354.200, 183.600], ["M9", 354.200, 187.600], ["M9", 354.200, 191.600],
    ["M9", 354.200, 218.800], ["M9", 354.200, 222.800], ["M9", 354.200, 226.800], ["M9", 354.200, 230.800], ["M9", 354.200, 234.800],
    ["M9", 354.200, 262.000], ["M9", 354.200, 266.000], ["M9", 354.200, 270.000], ["M9", 354.200, 274.000], ["M9", 354.200, 278.000],
    ["M9", 397.400, 2.800], ["M9", 397.400, 6.800], ["M9", 397.400, 10.800], ["M9", 397.400, 14.800], ["M9", 397.400, 18.800],
    ["M9", 397.400, 46.000], ["M9", 397.400, 50.000], ["M9", 397.400, 54.000], ["M9", 397.400, 58.000], ["M9", 397.400, 62.000],
    ["M9", 397.400, 89.200], ["M9", 397.400, 93.200], ["M9", 397.400, 97.200], ["M9", 397.400, 101.200], ["M9", 397.400, 105.200],
    ["M9", 397.400, 132.400], ["M9", 397.400, 136.400], ["M9", 397.400, 140.400], ["M9", 397.400, 144.400], ["M9", 397.400, 148.400],
    ["M9", 397.400, 175.600], ["M9", 397.400, 179.600], ["M9", 397.400, 183.600], ["M9", 397.400, 187.600], ["M9", 397.400, 191.600],
    ["M9", 397.400, 218.800], ["M9", 397.400, 222.800], ["M9", 397.400, 226.800], ["M9", 397.400, 230.800], ["M9", 397.400, 234.800],
    ["M9", 397.400, 262.000], ["M9", 397.400, 266.000], ["M9", 397.400, 270.000], ["M9", 397.400, 274.000], ["M9", 397.400, 278.000],
    ["M9", 440.600, 2.800], ["M9", 440.600, 6.800], ["M9", 440.600, 10.800], ["M9", 440.600, 14.800], ["M9", 440.600, 18.800],
    ["M9", 440.600, 46.000], ["M9", 440.600, 50.000], ["M9", 440.600, 54.000], ["M9", 440.600, 58.000], ["M9", 440.600, 62.000],
    ["M9", 440.600, 89.200], ["M9", 440.600, 93.200], ["M9", 440.600, 97.200], ["M9", 440.600, 101.200], ["M9", 440.600, 105.200],
    ["M9", 440.600, 132.400], ["M9", 440.600, 136.400], ["M9", 440.600, 140.400], ["M9", 440.600, 144.400], ["M9", 440.600, 148.400],
    ["M9", 440.600, 175.600], ["M9", 440.600, 179.600], ["M9", 440.600, 183.600], ["M9", 440.600, 187.600], ["M9", 440.600, 191.600],
    ["M9", 440.600, 218.800], ["M9", 440.600, 222.800], ["M9", 440.600, 226.800], ["M9", 440.600, 230.800], ["M9", 440.600, 234.800],
    ["M9", 440.600, 262.000], ["M9", 440.600, 266.000], ["M9", 440.600, 270.000], ["M9", 440.600, 274.000], ["M9", 440.600, 278.000],
    ["M9", 483.800, 2.800], ["M9", 483.800, 6.800], ["M9", 483.800, 10.800], ["M9", 483.800, 14.800], ["M9", 483.800, 18.800],
    ["M9", 483.800, 46.000], ["M9", 483.800, 50.000], ["M9", 483.800, 54.000], ["M9", 483.800, 58.000], ["M9", 483.800, 62.000],
    ["M9", 483.800, 89.200], ["M9", 483.800, 93.200], ["M9", 483.800, 97.200], ["M9", 483.800, 101.200], ["M9", 483.800, 105.200],
    ["M9", 483.800, 132.400], ["M9", 483.800, 136.400], ["M9", 483.800, 140.400], ["M9", 483.800, 144.400], ["M9", 483.800, 148.400],
    ["M9", 483.800, 175.600], ["M9", 483.800, 179.600], ["M9", 483.800, 183.600], ["M9", 483.800, 187.600], ["M9", 483.800, 191.600],
    ["M9", 483.800, 218.800], ["M9", 483.800, 222.800], ["M9", 483.800, 226.800], ["M9", 483.800, 230.800], ["M9", 483.800, 234.800],
    ["M9", 483.800, 262.000], ["M9", 483.800, 266.000], ["M9", 483.800, 270.000], ["M9", 483.800, 274.000], ["M9", 483.800, 278.000],
    ["M9", 527.000, 2.800], ["M9", 527.000, 6.800], ["M9", 527.000, 10.800], ["M9", 527.000, 14.800], ["M9", 527.000, 18.800],
    ["M9", 527.000, 46.000], ["M9", 527.000, 50.000], ["M9", 527.000, 54.000], ["M9", 527.000, 58.000], ["M9", 527.000, 62.000],
    ["M9", 527.000, 89.200], ["M9", 527.000, 93.200], ["M9", 527.000, 97.200], ["M9", 527.000, 101.200], ["M9", 527.000, 105.200],
    ["M9", 527.000, 132.400], ["M9", 527.000, 136.400], ["M9", 527.000, 140.400], ["M9", 527.000, 144.400], ["M9", 527.000, 148.400],
    ["M9", 527.000, 175.600], ["M9", 527.000, 179.600], ["M9", 527.000, 183.600], ["M9", 527.000, 187.600], ["M9", 527.000, 191.600],
    ["M9", 527.000, 218.800], ["M9", 527.000, 222.800], ["M9", 527.000, 226.800], ["M9", 527.000, 230.800], ["M9", 527.000, 234.800],
    ["M9", 527.000, 262.000], ["M9", 527.000, 266.000], ["M9", 527.000, 270.000], ["M9", 527.000, 274.000], ["M9", 527.000, 278.000],
    ["M9", 570.200, 2.800], ["M9", 570.200, 6.800], ["M9", 570.200, 10.800], ["M9", 570.200, 14.800], ["M9", 570.200, 18.800],
    ["M9", 570.200, 46.000], ["M9", 570.200, 50.000], ["M9", 570.200, 54.000], ["M9", 570.200, 58.000], ["M9", 570.200, 62.000],
    ["M9", 570.200, 89.200], ["M9", 570.200, 93.200], ["M9", 570.200, 97.200], ["M9", 570.200, 101.200], ["M9", 570.200, 105.200],
    ["M9", 570.200, 132.400], ["M9", 570.200, 136.400], ["M9", 570.200, 140.400], ["M9", 570.200, 144.400], ["M9", 570.200, 148.400],
    ["M9", 570.200, 175.600], ["M9", 570.200, 179.600], ["M9", 570.200, 183.600], ["M9", 570.200, 187.600], ["M9", 570.200, 191.600],
    ["M9", 570.200, 218.800], ["M9", 570.200, 222.800], ["M9", 570.200, 226.800], ["M9", 570.200, 230.800], ["M9", 570.200, 234.800],
    ["M9", 570.200, 262.000], ["M9", 570.200, 266.000], ["M9", 570.200, 270.000], ["M9", 570.200, 274.000], ["M9", 570.200, 278.000]
]
sources.VSS = [
    ["M9", 27.000, 24.400], ["M9", 27.000, 28.400], ["M9", 27.000, 32.400], ["M9", 27.000, 36.400], ["M9", 27.000, 40.400],
    ["M9", 27.000, 67.600], ["M9", 27.000, 71.600], ["M9", 27.000, 75.600], ["M9", 27.000, 79.600], ["M9", 27.000, 83.600],
    ["M9", 27.000, 110.800], ["M9", 27.000, 114.800], ["M9", 27.000, 118.800], ["M9", 27.000, 122.800], ["M9", 27.000, 126.800],
    ["M9", 27.000, 154.000], ["M9", 27.000, 158.000], ["M9", 27.000, 162.000], ["M9", 27.000, 166.000], ["M9", 27.000, 170.000],
    ["M9", 27.000, 197.200], ["M9", 27.000, 201.200], ["M9", 27.000, 205.200], ["M9", 27.000, 209.200], ["M9", 27.000, 213.200],
    ["M9", 27.000, 240.400], ["M9", 27.000, 244.400], ["M9", 27.000, 248.400], ["M9", 27.000, 252.400], ["M9", 27.000, 256.400],
    ["M9", 70.200, 24.400], ["M9", 70.200, 28.400], ["M9", 70.200, 32.400], ["M9", 70.200, 36.400], ["M9", 70.200, 40.400],
    ["M9", 70.200, 67.600], ["M9", 70.200, 71.600], ["M9", 70.200, 75.600], ["M9", 70.200, 79.600], ["M9", 70.200, 83.600],
    ["M9", 70.200, 110.800], ["M9", 70.200, 114.800], ["M9", 70.200, 118.800], ["M9", 70.200, 122.800], ["M9", 70.200, 126.800],
    ["M9", 70.200, 154.000], ["M9", 70.200, 158.000], ["M9", 70.200, 162.000], ["M9", 70.200, 166.000], ["M9", 70.200, 170.000],
    ["M9", 70.200, 197.200], ["M9", 70.200, 201.200], ["M9", 70.200, 205.200], ["M9", 70.200, 209.200], ["M9", 70.200, 213.200],
    ["M9", 70.200, 240.400], ["M9", 70.200, 244.400], ["M9", 70.200, 248.400], ["M9", 70.200, 252.400], ["M9", 70.200, 256.400],
    ["M9", 113.400, 24.400], ["M9", 113.400, 28.400], ["M9", 113.400, 32.400], ["M9", 113.400, 36.400], ["M9", 113.400, 40.400],
    ["M9", 113.400, 67.600], ["M9", 113.400, 71.600], ["M9", 113.400, 75.600], ["M9", 113.400, 79.600], ["M9", 113.400, 83.600],
    ["M9", 113.400, 110.800], ["M9", 113.400, 114.800], ["M9", 113.400, 118.800], ["M9", 113.400, 122.800], ["M9", 113.400, 126.800],
    ["M9", 113.400, 154.000], ["M9", 113.400, 158.000], ["M9", 113.400, 162.000], ["M9", 113.400, 166.000], ["M9", 113.400, 170.000],
    ["M9", 113.400, 197.200], ["M9", 113.400, 201.200], ["M9", 113.400, 205.200], ["M9", 113.400, 209.200], ["M9", 113.400, 213.200],
    ["M9", 113.400, 240.400], ["M9", 113.400, 244.400], ["M9", 113.400, 248.400], ["M9", 113.400, 252.400], ["M9", 113.400, 256.400],
    ["M9", 156.600, 24.400], ["M9", 156.600, 28.400], ["M9", 156.600, 32.400], ["M9", 156.600, 36.400], ["M9", 156.600, 40.400],
    ["M9", 156.600, 67.600], ["M9", 156.600, 71.600], ["M9", 156.600, 75.600], ["M9", 156.600, 79.600], ["M9", 156.600, 83.600],
    ["M9", 156.600, 110.800], ["M9", 156.600, 114.800], ["M9", 156.600, 118.800], ["M9", 156.600, 122.800], ["M9", 156.600, 126.800],
    ["M9", 156.600, 154.000], ["M9", 156.600, 158.000], ["M9", 156.600, 162.000], ["M9", 156.600, 166.000], ["M9", 156.600, 170.000],
    ["M9", 156.600, 197.200], ["M9", 156.600, 201.200], ["M9", 156.600, 205.200], ["M9", 156.600, 209.200], ["M9", 156.600, 213.200],
    ["M9", 156.600, 240.400], ["M9", 156.600, 244.400], ["M9", 156.600, 248.400], ["M9", 156.600, 252.400], ["M9", 156.600, 256.400],
    ["M9", 199.800, 24.400], ["M9", 199.800, 28.400], ["M9", 199.800, 32.400], ["M9", 199.800, 36.400], ["M9", 199.800, 40.400],
    ["M9", 199.800, 67.600], ["M9", 199.800, 71.600], ["M9", 199.800, 75.600], ["M9", 199.800, 79.600], ["M9", 199.800, 83.600],
    ["M9", 199.800, 110.800], ["M9", 199.800, 114.800], ["M9", 199.800, 118.800], ["M9", 199.800, 122.800], ["M9", 199.800, 126.800],
    ["M9", 199.800, 154.000], ["M9", 199.800, 158.000], ["M9", 199.800, 162.000], ["M9", 199.800, 166.000], ["M9", 199.800, 170.000],
    ["M9", 199.800, 197.200], ["M9", 199.800, 201.200], ["M9", 199.800, 205.200], ["M9", 199.800, 209.200], ["M9", 199.800, 213.200],
    ["M9", 199.800, 240.400], ["M9", 199.800, 244.400], ["M9", 199.800, 248.400], ["M9", 199.800, 252.400], ["M9", 199.800, 256.400],
    ["M9", 243.000, 24.400], ["M9", 243.000, 28.400], ["M9", 243.000, 32.400], ["M9", 243.000, 36.400], ["M9", 243.000, 40.400],
    ["M9", 243.000, 67.600], ["M9", 243.000, 71.600], ["M9", 243.000, 75.600], ["M9", 243.000, 79.600], ["M9", 243.000, 83.600],
    ["M9", 243.000, 110.800], ["M9", 243.000, 114.800], ["M9", 243.000, 118.800], ["M9", 243.000, 122.800], ["M9", 243.000, 126.800],
    ["M9", 243.000, 154.000], ["M9", 243.000, 158.000], ["M9", 243.000, 162.000], ["M9", 243.000, 166.000], ["M9", 243.000, 170.000],
    ["M9", 243.000, 197.200], ["M9", 243.000, 201.200], ["M9", 243.000, 205.200], ["M9", 243.000, 209.200], ["M9", 243.000, 213.200],
    ["M9", 243.000, 240.400], ["M9", 243.000, 244.400], ["M9", 243.000, 248.400], ["M9", 243.000, 252.400], ["M9", 243.000, 256.400],
    ["M9", 286.200, 24.400], ["M9", 286.200, 28.400], ["M9", 286.200, 32.400], ["M9", 286.200, 36.400], ["M9", 286.200, 40.400],
    ["M9", 286.200, 67.600], ["M9", 286.200, 71.600], ["M9", 286.200, 75.600], ["M9", 286.200, 79.600], ["M9", 286.200, 83.600],
    ["M9", 286.200, 110.800], ["M9", 286.200, 114.800], ["M9", 286.200, 118.800], ["M9", 286.200, 122.800], ["M9", 286.200, 126.800],
    ["M9", 286.200, 154.000], ["M9", 286.200, 158.000], ["M9", 286.200, 162.000], ["M9", 286.200, 166.000], ["M9", 286.200, 170.000],
    ["M9", 286.200, 197.200], ["M9", 286.200, 201.200], ["M9", 286.200, 205.200], ["M9", 286.200, 209.200], ["M9", 286.200, 213.200],
    ["M9", 286.200, 240.400], ["M9", 286.200, 244.400], ["M9", 286.200, 248.400], ["M9", 286.200, 252.400], ["M9", 286.200, 256.400],
    ["M9", 329.400, 24.400], ["M9", 329.400, 28.400], ["M9", 329.400, 32.400], ["M9", 329.400, 36.400], ["M9", 329.400, 40.400],
    ["M9", 329.400, 67.600], ["M9", 329.400, 71.600], ["M9", 329.400, 75.600], ["M9", 329.400, 79.600], ["M9", 329.400, 83.600],
    ["M9", 329.400, 110.800], ["M9", 329.400, 114.800], ["M9", 329.400, 118.800], ["M9", 329.400, 122.800], ["M9", 329.400, 126.800],
    ["M9", 329.400, 154.000], ["M9", 329.400, 158.000], ["M9", 329.400, 162.000], ["M9", 329.400, 166.000], ["M9", 329.400, 170.000],
    ["M9", 329.400, 197.200], ["M9", 329.400, 201.200], ["M9", 329.400, 205.200], ["M9", 329.400, 209.200], ["M9", 329.400, 213.200],
    ["M9", 329.400, 240.400], ["M9", 329.400, 244.400], ["M9", 329.400, 248.400], ["M9", 329.400, 252.400], ["M9", 329.400, 256.400],
    ["M9", 372.600, 24.400], ["M9", 372.600, 28.400], ["M9", 372.600, 32.400], ["M9", 372.600, 36.400], ["M9", 372.600, 40.400],
    ["M9", 372.600, 67.600], ["M9", 372.600, 71.600], ["M9", 372.600, 75.600], ["M9", 372.600, 79.600], ["M9", 372.600, 83.600],
    ["M9", 372.600, 110.800], ["M9", 372.600, 114.800], ["M9", 372.600, 118.800], ["M9", 372.600, 122.800], ["M9", 372.600, 126.800],
    ["M9", 372.600, 154.000], ["M9", 372.600, 158.000], ["M9", 372.600, 162.000], ["M9", 372.600, 166.000], ["M9", 372.600, 170.000],
    ["M9", 372.600, 197.200], ["M9", 372.600, 201.200], ["M9", 372.600, 205.200], ["M9", 372.600, 209.200], ["M9", 372.600, 213.200],
    ["M9", 372.600, 240.400], ["M9", 372.600, 244.400], ["M9", 372.600, 248.400], ["M9", 372.600, 252.400], ["M9", 372.600, 256.400],
    ["M9", 415.800, 24.400], ["M9", 415.800, 28.400], ["M9", 415.800, 32.400], ["M9", 415.800, 36.400], ["M9", 415.800, 40.400],
    ["M9", 415.800, 67.600], ["M9", 415.800, 71.600], ["M9", 415.800, 75.600], ["M9", 415.800, 79.600], ["M9", 415.800, 83.600],
    ["M9", 415.800, 110.800], ["M9", 415.800, 114.800], ["M9", 415.800, 118.800], ["M9", 415.800, 122.800], ["M9", 415.800, 126.800],
    ["M9", 415.800, 154.000], ["M9", 415.800, 158.000], ["M9", 415.800, 162.000], ["M9", 415.800, 166.000], ["M9", 415.800, 170.000],
    ["M9", 415.800, 197.200], ["M9", 415.800, 201.200], ["M9", 415.800, 205.200], ["M9", 415.800, 209.200], ["M9", 415.800, 213.200],
    ["M9", 415.800, 240.400], ["M9", 415.800, 244.400], ["M9", 415.800, 248.400], ["M9", 415.800, 252.400], ["M9", 415.800, 256.400],
    ["M9", 459.000, 24.400], ["M9", 459.000, 28.400], ["M9", 459.000, 32.400], ["M9", 459.000, 36.400], ["M9", 459.000, 40.400],
    ["M9", 459.000, 67.600], ["M9", 459.000, 71.600], ["M9", 459.000, 75.600], ["M9", 459.000, 79.600], ["M9", 459.000, 83.600],
    ["M9", 459.000, 110.800], ["M9", 459.000, 114.800], ["M9", 459.000, 118.800], ["M9", 459.000, 122.800], ["M9", 459.000, 126.800],
    ["M9", 459.000, 154.000], ["M9", 459.000, 158.000], ["M9", 459.000, 162.000], ["M9", 459.000, 166.000], ["M9", 459.000, 170.000],
    ["M9", 459.000, 197.200], ["M9", 459.000, 201.200], ["M9", 459.000, 205.200], ["M9", 459.000, 209.200], ["M9", 459.000, 213.200],
    ["M9", 459.000, 240.400], ["M9", 459.000, 244.400], ["M9", 459.000, 248.400], ["M9", 459.000, 252.400], ["M9", 459.000, 256.400],
    ["M9", 502.200, 24.400], ["M9", 502.200, 28.400], ["M9", 502.200, 32.400], ["M9", 502.200, 36.400], ["M9", 502.200, 40.400],
    ["M9", 502.200, 67.600], ["M9", 502.200, 71.600], ["M9", 502.200, 75.600], ["M9", 502.200, 79.600], ["M9", 502.200, 83.600],
    ["M9", 502.200, 110.800], ["M9", 502.200, 114.800], ["M9", 502.200, 118.800], ["M9", 502.200, 122.800], ["M9", 502.200, 126.800],
    ["M9", 502.200, 154.000], ["M9", 502.200, 158.000], ["M9", 502.200, 162.000], ["M9", 502.200, 166.000], ["M9", 502.200, 170.000],
    ["M9", 502.200, 197.200], ["M9", 502.200, 201.200], ["M9", 502.200, 205.200], ["M9", 502.200, 209.200], ["M9", 502.200, 213.200],
    ["M9", 502.200, 240.400], ["M9", 502.200, 244.400], ["M9", 502.200, 248.400], ["M9", 502.200, 252.400], ["M9", 502.200, 256.400],
    ["M9", 545.400, 24.400], ["M9", 545.400, 28.400], ["M9", 545.400, 32.400], ["M9", 545.400, 36.400], ["M9", 545.400, 40.400],
    ["M9", 545.400, 67.600], ["M9", 545.400, 71.600], ["M9", 545.400, 75.600], ["M9", 545.400, 79.600], ["M9", 545.400, 83.600],
    ["M9", 545.400, 110.800], ["M9", 545.400, 114.800], ["M9", 545.400, 118.800], ["M9", 545.400, 122.800], ["M9", 545.400, 126.800],
    ["M9", 545.400, 154.000], ["M9", 545.400, 158.000], ["M9", 545.400, 162.000], ["M9", 545.400, 166.000], ["M9", 545.400, 170.000],
    ["M9", 545.400, 197.200], ["M9", 545.400, 201.200], ["M9", 545.400, 205.200], ["M9", 545.400, 209.200], ["M9", 545.400, 213.200],
    ["M9", 545.400, 240.400], ["M9", 545.400, 244.400], ["M9", 545.400, 248.400], ["M9", 545.400, 252.400], ["M9", 545.400, 256.400]
]

# ---------------------------------------------------------------------------
# Clock-domain crossings and asynchronous inputs
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset pin enters its domain through the three flops of its reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_copy.request_q", "u_config_copy.acknowledge_q", "u_status_copy.request_q", "u_status_copy.acknowledge_q"]
reason = "four-phase request and acknowledge of the configuration and status copies, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_config_copy.held_q", "u_status_copy.held_q"]
reason = "held data of the configuration and status copies, stable from before the request rises until the acknowledge returns, captured on the synchronised request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data is idle in functional mode, where scan_en holds every scan flop on its functional input"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest register field is 16 bits (TREES), so the upper half of the write data is read by no register"
