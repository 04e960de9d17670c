# ----------------------------------------------------------------------------
# final_shift.tcl   Cluster setup repair in shift mode's constraints
# ----------------------------------------------------------------------------

# In shift mode the reset pin reaches every register through the core reset
# synchroniser's bypass, under the constraints' 900 ps bound. The flow's own
# mode holds the bypass off and never times that way, and its repairs built
# the reset tree of small and delay cells, 460 ps over the bound. This
# session loads the final database in shift mode alone and sizes up that
# tree, on the final stage's extracted wires.

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
load_cluster final

set reports $build/reports
file mkdir $reports

estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
report_cluster_timing shift

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Buffers and inverters on the failing shift paths grow to the strong SLVT
# cell of their kind; registers, logic and hold cells keep theirs. That
# left 83 ps in two rounds, where the largest cell of each function within
# three times its area left 152 ps, and one size at a time 179 ps after
# three rounds. repair_timing in this mode sized down 86 cells on
# functional paths, which have ten times the period here, and the func mode
# then missed setup by 101 ps.
proc stronger {cell} {
    foreach {pattern master} {
        HB*     BUFx6f_ASAP7_75t_SL
        BUFx2_* BUFx6f_ASAP7_75t_SL
        BUFx3_* BUFx6f_ASAP7_75t_SL
        BUFx4*  BUFx6f_ASAP7_75t_SL
        BUFx5_* BUFx12f_ASAP7_75t_SL
        BUFx6f* BUFx12f_ASAP7_75t_SL
        INVx1_* INVx4_ASAP7_75t_SL
        INVx2_* INVx4_ASAP7_75t_SL
        INVx3_* INVx5_ASAP7_75t_SL
    } {
        if {[string match $pattern [get_property $cell ref_name]]} {
            return $master
        }
    }
    return ""
}

# Each round resizes, legalizes, routes the touched nets and extracts again.
# The hold repairs name their cells hold*.
set hold_cells hold*
for {set round 1} {$round <= $setting(shift_rounds)} {incr round} {
    if {[sta::worst_slack_scene [sta::find_scene slow] max] >= 0} {
        break
    }
    set resized [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                      -group_path_count 500 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set cell   [get_cells -of_objects $pin]
            set inst   [sta::sta_to_db_inst $cell]
            set master [stronger $cell]
            if {$master ne "" && ![dict exists $resized [$inst getName]] && ![$inst isDoNotTouch] &&
                ![string match $hold_cells [$inst getName]]} {
                dict set resized [$inst getName] [list $cell $master]
            }
        }
    }
    puts "shift: round $round, [dict size $resized] cells to resize"
    if {![dict size $resized]} {
        break
    }
    remove_fillers
    global_route -start_incremental
    dict for {name change} $resized {
        replace_cell {*}$change
    }
    detailed_placement
    filler_placement $tech(fill_cells)
    global_connect
    global_route -end_incremental
    detailed_route \
        -output_drc          $reports/final_drc_shift_$round.rpt \
        -top_routing_layer   $setting(route_top_layer) \
        -droute_end_iter     $setting(route_end_iteration) \
        -verbose             1
    puts "route: shift mode round $round, [check_wiring] wiring faults"
    check_placement -verbose
    save_stage final
    read_extracted final
    report_cluster_timing shift_$round
}

report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/final_shift_setup.rpt
