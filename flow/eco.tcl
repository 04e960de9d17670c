# ----------------------------------------------------------------------------
# eco.tcl   Routed timing, repair on extracted parasitics
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

set ::clock_tree_built 1
load_stage routed {slow fast}

set reports $build/reports
file mkdir $reports

# Extraction drops the router's patches from the session, so the final
# database is written ahead of it, and again after a repair's routing
save_stage final

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules. The timer sees the wires only
# through a SPEF file, read once for each corner.
proc extract {} {
    global tech build
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $build/final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/final.spef
    }
}

extract
report_corners routed
report_clock_arrivals routed

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only where the routed design misses: setup below zero or hold below its
# margin at either corner, or a slew or capacitance limit broken. Hold
# lost about 7 ps from the global routes to extraction, and a larger
# margin there cost 2,500 more hold cells for 2.5 ps. The fillers make way
# for the new cells and come back after, and only the nets that the repair
# touched are routed again.
proc misses {} {
    global setting
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0} {
            return 1
        }
        if {[sta::worst_slack_scene $scene min] * 1e12 < $setting(eco_hold_margin)} {
            return 1
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "eco: $limits slew and capacitance violations"
    return [expr {$limits > 0}]
}

if {[misses]} {
    puts "eco: the routed design misses timing, repairing"
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setting(eco_setup_margin)
    repair_timing -hold -setup_margin $setting(eco_setup_margin) -hold_margin $setting(eco_hold_margin)
    detailed_placement
    global_route -end_incremental
    filler_placement $tech(fill_cells)
    global_connect
    detailed_route \
        -output_drc      $reports/eco_drc.rpt \
        -droute_end_iter $setting(route_end_iteration) \
        -verbose         1
    check_placement -verbose
    puts "route: [check_wiring] wiring faults after the repair"
    save_stage final
    extract
    report_corners eco
} else {
    puts "eco: the routed design meets timing, nothing to repair"
}

check_constraints
check_macros
check_spares
check_supplies
check_grid

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/final_hold.rpt
report_clock_latency                                          > $reports/final_latency.rpt
report_design_area                                            > $reports/final_area.rpt
report_clock_arrivals final
report_design_area
report_corners final
