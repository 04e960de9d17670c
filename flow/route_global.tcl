# ----------------------------------------------------------------------------
# route_global.tcl   Global route, congestion and repair on its parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
level_hook procedures

set ::clock_tree_built 1
if {![level_hook load_corners cts]} {
    load_stage cts {slow fast}
    set_wire_rc -clock -layer $setting(clock_rc_layer)
}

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
    -congestion_report_file  $reports/$setting(congestion_report).rpt \
    -verbose

estimate_parasitics -global_routing
if {![level_hook timing_summary global]} {
    report_corners global
}
level_hook route_usage

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repairs move few cells, so the routes are updated where they changed
global_route -start_incremental
if {$setting(route_design_repair)} {
    repair_design -slew_margin $setting(slew_margin) -cap_margin $setting(cap_margin)
}
repair_timing -setup -setup_margin $setting(setup_margin)
if {$setting(route_hold_repair)} {
    repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)
}

# The hold cells are weak, and one that drives a macro pin across a lane
# broke the slew limit once routed. The sizing that mends them speeds up
# some hold paths, so hold is repaired once more after it.
if {$setting(route_design_repair)} {
    repair_design -slew_margin $setting(slew_margin) -cap_margin $setting(cap_margin)
}
if {$setting(route_hold_repair)} {
    repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/$setting(congestion_report)_repaired.rpt
check_placement -verbose
global_connect

if {![level_hook route_checks]} {
    check_constraints
    check_macros
}
check_supplies
check_spares

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded > $reports/$setting(route_timing_report)_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded > $reports/$setting(route_timing_report)_hold.rpt
if {![level_hook route_reports]} {
    report_design_area > $reports/global_area.rpt
    report_clock_arrivals global
}
report_design_area
if {![level_hook timing_summary global_repaired]} {
    report_corners global_repaired
}

save_stage global_route
