# ---------------------------------------------------------------------------
# tsc_partition.limits.toml   Scoring partition sign-off limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size 22,000 cells; twice that is the ceiling for synthesis settings
cells = 44000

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

# ---------------------------------------------------------------------------
# Power and routing
# ---------------------------------------------------------------------------

# The 3% static drop is shared with the cluster, which takes 2.2%
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Power and drop at the slow corner, where the targets stand, with the
# planning power of each macro instance
[power]
corner                      = "SS"
macro_mw.fakeram_256x64     = 4.0
macro_mw.fakeregfile_64x64  = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46  = 2.0

# ---------------------------------------------------------------------------
# Outline at RTL freeze
# ---------------------------------------------------------------------------

# The core that 52% starting utilization gives to 6,571 um2 of macros and
# 1,600 um2 of cells is 15,700 um2; the die adds a narrow margin. The
# utilization itself is held by make check-utilization.
[[goal]]
figure = "die_area_um2"
min    = 15400
max    = 16600
