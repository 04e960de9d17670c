# ----------------------------------------------------------------------------
# route_detail.tcl   Fillers and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

set ::clock_tree_built 1
load_stage global_route {slow fast}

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

detailed_route \
    -output_drc           $reports/route_drc.rpt \
    -droute_end_iter      $setting(route_end_iteration) \
    -verbose              1

set faults [check_wiring]
puts "route: $faults wiring faults"

check_supplies
check_grid

# The database is written before any extraction, which would drop the
# router's patches
save_stage routed
