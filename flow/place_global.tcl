# ----------------------------------------------------------------------------
# place_global.tcl   Global placement, scan chains and design repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
level_hook procedures

load_stage grid
level_hook wire_rc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $setting(place_density)
level_hook global_placement

# ----------------------------------------------------------------------------
# Spare cells and scan chains
# ----------------------------------------------------------------------------

# The spare flops join the chains, so they come first. The spare gates and
# ties take dont_touch only once their supplies are connected, because
# global_connect passes over dont_touch cells.
source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect
set_dont_touch [get_cells $spare_gates]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {![level_hook global_repair]} {
    # Slew, capacitance and fan-out, the scan enable's tree among them; the
    # new buffers are legalized with the rest in the next stage
    estimate_parasitics -placement
    repair_design
}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_spares
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global
