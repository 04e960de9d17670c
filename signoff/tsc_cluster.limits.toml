# ---------------------------------------------------------------------------
# tsc_cluster.limits.toml   Tree scorer cluster sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size of the shared logic 14,000 cells; twice that is the ceiling
cells = 28000

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "tree_*"
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "doc_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "score_*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Scan data at the 100 MHz shift clock
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ---------------------------------------------------------------------------
# Power and routing
# ---------------------------------------------------------------------------

# The 3% static drop is shared with the partitions, which take 0.8%
[limits]
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power and drop at the slow corner, where the targets stand
[power]
corner = "SS"

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# Tile of 512 documents against T trees in at most 64T + 4,200 cycles
[[goal]]
figure = "scoring_overhead_cycles"
value  = "bench_workload_cycles - 64 * bench_workload_trees"
max    = 4200

# ---------------------------------------------------------------------------
# Outline at RTL freeze
# ---------------------------------------------------------------------------

# Two rows of four partitions at their 52% outline, 12 um channels and the
# west and east strips, in a 2:1 outline
[[goal]]
figure = "die_area_um2"
max    = 173000
