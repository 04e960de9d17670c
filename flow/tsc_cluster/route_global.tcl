# ----------------------------------------------------------------------------
# route_global.tcl   Cluster global route, channel usage and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

set ::clock_tree_built 1
load_cluster cts

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# No overflow is accepted: the route stops with an error if any is left
set_global_routing_layer_adjustment $setting(signal_layers) $setting(route_adjustment)
global_route \
    -congestion_iterations  $setting(route_iterations) \
    -congestion_report_file $reports/route_congestion.rpt \
    -verbose

estimate_parasitics -global_routing
report_cluster_timing global

# ----------------------------------------------------------------------------
# Channel usage
# ----------------------------------------------------------------------------

set channel_report $reports/route_channels.rpt
source flow/tsc_cluster/channels.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repairs move few cells, so only the routes that they touch change.
# Slew and load were repaired with the tree. A second repair_design here
# buffered 6,000 nets into and over the partitions for sharper edges, which
# no limit asks for, and its 7,800 buffers in the gaps overflowed the
# incremental route. Hold is left to the tree stage and to the final stage's
# extracted wires: the global routes price the trunk's hops at up to twice
# their extracted delay, and a hold repair here put 300 ps of delay cells on
# score_tready's paths, which then missed setup by 220 ps.
global_route -start_incremental
repair_timing -setup -setup_margin $setting(setup_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement -verbose
global_connect

check_cluster_constraints
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/global_route_hold.rpt
report_design_area
report_cluster_timing global_repaired

save_stage global_route
