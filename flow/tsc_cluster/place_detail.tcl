# ----------------------------------------------------------------------------
# place_detail.tcl   Cluster legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

load_stage global
cluster_wire_rc

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Ideal clock, slow corner; the placed timing is reported after this step
estimate_parasitics -placement
repair_timing -setup -setup_margin $setting(setup_margin)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_constraints
check_macros
check_supplies
check_grid

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Ideal clock, slow corner, placement parasitics
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max                                       > $reports/placed_wns.rpt
report_tns                                                    >> $reports/placed_wns.rpt
report_checks -path_delay max -group_path_count 40 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 400 > $reports/placed_endpoints.rpt
report_design_area                                            > $reports/placed_area.rpt
report_worst_slack -max
report_tns
report_design_area

save_stage placed
