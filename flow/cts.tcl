# ----------------------------------------------------------------------------
# cts.tcl   Clock tree, timing repair at both corners
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

load_stage placed {slow fast}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are priced on M5, where the tree is routed, and not by the
# kit's default clock RC, which is close to M2's
set_wire_rc -clock -layer $setting(clock_rc_layer)

# The macros stay on the register tree. Taken off before the tree and put
# back after, they hung on bare gated nets, one ICG driving four pins or the
# port driving six, 200 to 1,000 ps late; left on, they land within the
# registers' spread of arrivals.
clock_tree_synthesis \
    -root_buf                  $setting(clock_root_buffer) \
    -buf_list                  $setting(clock_buffers) \
    -sink_clustering_size      $setting(clock_cluster_size) \
    -sink_clustering_max_diameter $setting(clock_cluster_diameter) \
    -max_skew                  $setting(clock_max_skew)

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $setting(clock_rc_layer)
estimate_parasitics -placement
report_corners tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $setting(slew_margin) -cap_margin $setting(cap_margin)
repair_timing -setup -setup_margin $setting(setup_margin)
repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)

# The hold cells are weak, and one that drives a macro pin across a lane
# broke the slew limit once routed. The sizing that mends them speeds up
# some hold paths, so hold is repaired once more after it.
repair_design -slew_margin $setting(slew_margin) -cap_margin $setting(cap_margin)
repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_constraints
check_macros
check_spares
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_latency                                          > $reports/cts_latency.rpt
report_clock_skew                                             > $reports/cts_skew.rpt
report_clock_skew -hold                                       >> $reports/cts_skew.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner                      >> $reports/cts_latency.rpt
    report_clock_skew -corner $corner                         >> $reports/cts_skew.rpt
}
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/cts_hold.rpt
report_design_area                                            > $reports/cts_area.rpt
report_clock_arrivals cts
report_design_area
report_corners cts

save_stage cts
