# ----------------------------------------------------------------------------
# route_detail.tcl   Cluster fillers and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

set ::clock_tree_built 1
load_cluster global_route

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Placed ahead of the router, so that it sees their rails and decap shapes
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Signals on M1 to M7; M8 and M9 carry the supply mesh alone
detailed_route \
    -output_drc          $reports/route_drc.rpt \
    -top_routing_layer   $setting(route_top_layer) \
    -droute_end_iter     $setting(route_end_iteration) \
    -verbose             1

set faults [check_wiring]
puts "route: $faults wiring faults"

check_supplies

# The database is written before any extraction, which would drop the
# router's patches
save_stage routed
