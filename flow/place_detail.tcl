# ----------------------------------------------------------------------------
# place_detail.tcl   Legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
level_hook procedures

load_stage global
level_hook wire_rc

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

if {![level_hook port_buffers]} {
    # A buffer at every input, so that no port drives logic straight away.
    # rst_n, ctl_run, ctl_start, score_read and tree_valid fed gates of the
    # pin registers' enables and resets, and the cluster sees each input as
    # one pin.
    buffer_ports -inputs
}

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
check_spares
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
