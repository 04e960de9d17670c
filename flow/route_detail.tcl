# ----------------------------------------------------------------------------
# route_detail.tcl   Fillers and detailed route
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
level_hook procedures

set ::clock_tree_built 1
if {![level_hook load_corners global_route]} {
    load_stage global_route {slow fast}
}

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

# A level whose top metals carry the supply mesh alone names the top
# layer for signals
set top_layer {}
if {[info exists setting(route_top_layer)]} {
    set top_layer [list -top_routing_layer $setting(route_top_layer)]
}
detailed_route \
    -output_drc           $reports/route_drc.rpt \
    {*}$top_layer \
    -droute_end_iter      $setting(route_end_iteration) \
    -verbose              1

set faults [check_wiring]
puts "route: $faults wiring faults"

check_supplies
check_spares
if {![level_hook routed_checks]} {
    check_grid
}

# The database is written before any extraction, which would drop the
# router's patches
save_stage routed
