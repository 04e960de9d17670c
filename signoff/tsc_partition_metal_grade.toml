# ---------------------------------------------------------------------------
# tsc_partition_metal_grade.toml   Partition metal-only ECO at 1.20 GHz
# ---------------------------------------------------------------------------

include  = "signoff/tsc_partition.limits.toml"
design   = "designs/tsc_partition.json"
patience = 2

[files]
synth = "build/tsc_partition/synth.v"
def   = "build/tsc_partition_metal/final.def"
gds   = "build/tsc_partition_metal/final.gds"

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

# The metal-only ECO starts from the kit update ECO's layout, the one that is
# taped out, and may change wiring alone: every cell, filler and tie cell
# stays where it is.
[frozen]
start  = "build/tsc_partition_update/final.def"
keep   = ["base_layers"]
reason = "a metal-only ECO on spare cells changes no base layer"

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 0.833

# ---------------------------------------------------------------------------
# Modes at the 1.20 GHz grade
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsc_partition.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/tsc_partition.sdc"]

# The workload runs at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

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

# ---------------------------------------------------------------------------
# Port budgets of the partition inside the cluster
# ---------------------------------------------------------------------------

# Every input is registered at the pins and every output leaves a flop, so
# the cluster's column registers take most of the cycle across the channel.
# Each input budget is the longest channel measured at SS on the kit
# update's extraction plus the cluster's clock skew, as the SDC gives it.
[[timing.port]]
name      = "tree_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ctl_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "doc_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "score_read"
modes     = ["func"]
input_ns  = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "score_addr*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's reset is synchronous and already synchronised in the cluster, so nothing inside needs the test bypass; the port stays for a uniform test interface"
