# ---------------------------------------------------------------------------
# tsc_partition.toml   Scoring partition sign-off configuration
# ---------------------------------------------------------------------------

include  = "signoff/tsc_partition.limits.toml"
design   = "designs/tsc_partition.json"
patience = 2

[files]
synth = "build/tsc_partition/synth.v"
def   = "build/tsc_partition/final.def"
gds   = "build/tsc_partition/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsc_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsc_partition.sdc"]

# ---------------------------------------------------------------------------
# Macros, with simulation models of our own
# ---------------------------------------------------------------------------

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
