# ----------------------------------------------------------------------------
# route_global.tcl   Global route, congestion and repair on its parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

set ::clock_tree_built 1
load_stage cts {slow fast}
set_wire_rc -clock -layer $setting(clock_rc_layer)

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Without -allow_congestion the router stops the stage on any overflow
# that is left, so the detailed route never starts on one
set_global_routing_layer_adjustment $setting(signal_layers) $setting(route_adjustment)
global_route \
    -congestion_iterations   $setting(route_iterations) \
    -congestion_report_file  $reports/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_corners global

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repairs move few cells, so the routes are updated where they changed
global_route -start_incremental
repair_design -slew_margin $setting(slew_margin) -cap_margin $setting(cap_margin)
repair_timing -setup -setup_margin $setting(setup_margin)
repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)

# The hold cells are weak, and one that drives a macro pin across a lane
# broke the slew limit once routed. The sizing that mends them speeds up
# some hold paths, so hold is repaired once more after it.
repair_design -slew_margin $setting(slew_margin) -cap_margin $setting(cap_margin)
repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose
global_connect

check_constraints
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/global_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/global_hold.rpt
report_design_area                                            > $reports/global_area.rpt
report_clock_arrivals global
report_design_area
report_corners global_repaired

save_stage global_route
