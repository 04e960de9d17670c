# ---------------------------------------------------------------------------
# tsc_cluster.toml   Tree scorer cluster sign-off configuration
# ---------------------------------------------------------------------------

include  = "signoff/tsc_cluster.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/tsc_cluster/synth.v"
def   = "build/tsc_cluster/final.def"
gds   = "build/tsc_cluster/final.gds"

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

[[macro]]
name = "tsc_partition"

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
