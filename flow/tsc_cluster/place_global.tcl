# ----------------------------------------------------------------------------
# place_global.tcl   Cluster global placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

load_stage grid
cluster_wire_rc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $setting(place_density)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/tsc_cluster/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every data port, so that no port meets logic straight away
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -case_ports
global_placement -incremental -timing_driven -density $setting(place_density)

# The channel hops and the wide enables of the row buses need more than
# sizing for slew, so setup is repaired at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setting(setup_margin)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global
