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

# Cells on the failing shift paths grow to the largest SLVT cell of the
# same function, within three times their area, that synthesis may use;
# registers and hold cells keep theirs. One size at a time left 179 ps
# after three rounds. repair_timing in this mode sized down 86 cells
# on functional paths, which have ten times the period here, and the func
# mode then missed setup by 101 ps.
proc stronger {cell} {
    global tech
    set reference [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $reference] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $reference]} {
        return ""
    }
    set current [lindex [get_lib_cells -quiet */$reference] 0]
    set area [get_property $current area]
    set slvt [string match *_SL [get_name $current]]
    set best ""
    foreach candidate [sta::find_equiv_cells $current] {
        set name [get_name $candidate]
        if {![string match *_SL $name] || [regexp {^(HB|CKINV)} $name] || $name in $tech(dont_use)} {
            continue
        }
        set size [get_property $candidate area]
        if {($size > $area || ($size == $area && !$slvt)) && $size <= 3 * $area &&
            ($best eq "" || $size > [get_property $best area])} {
            set best $candidate
        }
    }
    return [expr {$best eq "" ? "" : [get_name $best]}]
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
