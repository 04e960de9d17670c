# ----------------------------------------------------------------------------
# final.tcl   Cluster routed timing and final database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

set ::clock_tree_built 1
load_cluster routed

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Branch balance on extracted wires
# ----------------------------------------------------------------------------

# The tree stage balances on the placement estimate, which put a 150 um hop
# of the trunk at 58 ps where this tool's extraction of the routed trunk
# gives 25 ps, so the western branches come out late. Sign-off's own
# extraction gives the same hop 72 to 121 ps, so this balance does not yet
# hold there. Each branch is set right here: pad buffers
# nearest the trunk come out where it is late, more go in where it is early,
# and the touched nets are routed again.
extract_parasitics -ext_model_file $tech(rcx_rules)
set block [ord::get_db_block]
set latency_slow [partition_latency slow]

# Late arrival of every branch at the slow corner: the mean over the
# registers nearest each tap along x, and a column's partition pins plus the
# partition's latency
proc branch_arrivals {} {
    global block latency_slow
    set taps {}
    for {set node 0} {[$block findInst clock_tap_$node] ne "NULL"} {incr node} {
        lappend taps [lindex [[$block findInst clock_tap_$node] getLocation] 0]
    }
    set columns [expr {[llength $taps] - 1}]
    set sums [dict create]
    foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
        if {[get_property [get_property $pin clocks] full_name] ne "clk"} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set arrival [get_property $pin arrival_max_rise]
        if {[[$inst getMaster] getName] eq "tsc_partition"} {
            regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
            dict lappend sums "column_[expr {$index % $columns}]" [expr {$arrival + $latency_slow}]
            continue
        }
        set x [lindex [$inst getLocation] 0]
        set nearest 0
        for {set node 1} {$node < [llength $taps]} {incr node} {
            if {abs($x - [lindex $taps $node]) < abs($x - [lindex $taps $nearest])} {
                set nearest $node
            }
        }
        dict lappend sums "tap_$nearest" $arrival
    }
    set means [dict create]
    dict for {branch values} $sums {
        dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Pad buffers ahead of a branch's first cell, nearest the trunk first
proc branch_pads {first} {
    global block
    set pads {}
    set inst [$block findInst $first]
    while 1 {
        set driver {}
        foreach term [[[$inst findITerm A] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq {} || ![string match clock_pad_* [$driver getName]]} {
            break
        }
        set pads [linsert $pads 0 [$driver getName]]
        set inst $driver
    }
    return $pads
}

# The branches meet at their mean, which moves the fewest buffers. A pad
# buffer on extracted wires takes about 20 ps. The fillers make way for new
# pads and come back after.
set pad_delay 20.0
set means  [branch_arrivals]
set target [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
remove_fillers
global_route -start_incremental
set removed {}
set added 0
foreach branch [lsort [dict keys $means]] {
    set mean   [dict get $means $branch]
    set change [expr {round(($target - $mean) / $pad_delay)}]
    puts [format "balance: %-9s %6.1f ps against %6.1f, %+d buffers" $branch $mean $target $change]
    lassign [split $branch _] kind index
    set first [expr {$kind eq "tap" ? "clock_tap_$index" : "clock_column_$index"}]
    if {$change < 0} {
        set pads [lrange [branch_pads $first] 0 [expr {-$change - 1}]]
        foreach pad $pads {
            lappend removed $pad
        }
    }
    if {$change > 0} {
        set box [[$block findInst $first] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        unset_dont_touch [get_cells $first]
        for {set count 0} {$count < $change} {incr count} {
            set pad [insert_buffer -buffer_cell $setting(pad_buffer) -load_pins [get_pins $first/A] \
                -location $location -buffer_name clock_pad_$branch -net_name clock_delay_$branch]
            set_dont_touch $pad
            incr added
        }
        set_dont_touch [get_cells $first]
    }
}
# remove_buffers with no names strips every buffer, so it runs only on a list
if {[llength $removed]} {
    unset_dont_touch [get_cells $removed]
    remove_buffers [get_cells $removed]
}
puts "balance: [llength $removed] pad buffers out, $added in"

# Hold at the fast corner, in the same round of edits: delay buffers of
# about 12 ps each ahead of every register input within the hold margin,
# which covers the gap to sign-off's own extraction (14 ps at one input).
# repair_timing -hold here reworked the leaf trees and undid the balance by
# 100 ps.
set hold_cell BUFx2_ASAP7_75t_L
set hold_pads 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $setting(hold_margin) \
                  -group_path_count 400 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
        continue
    }
    set count [expr {int(ceil(($setting(hold_margin) - [get_property $path slack]) / 12.0))}]
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins [get_full_name $endpoint]] \
            -buffer_name hold_pad -net_name hold_delay
        incr hold_pads
    }
}
puts "balance: $hold_pads hold buffers"
detailed_placement
filler_placement $tech(fill_cells)
global_connect
global_route -end_incremental
detailed_route \
    -top_routing_layer   $setting(route_top_layer) \
    -droute_end_iter     $setting(route_end_iteration) \
    -verbose             1
set faults [check_wiring]
puts "route: $faults wiring faults after the balance"

# Extraction drops the router's patches from the session, so the final
# database is written ahead of it
save_stage final
# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners
extract_parasitics -ext_model_file $tech(rcx_rules)
report_cluster_timing final
report_cluster_clock final $reports/final_clock.rpt

report_checks -path_delay max -corner slow -group_path_count 40 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 40 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/final_hold.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 400 \
                                                              > $reports/final_endpoints.rpt
report_design_area                                            > $reports/final_area.rpt
report_design_area

# Paths between columns: the document row registers into their partition
# and on to the next column, and the broadcast hop from the channel head
set column_paths $reports/final_column_paths.rpt
set doc_registers [get_cells {u_doc_path.g_row*data_q*}]
report_checks -path_delay max -corner slow -from $doc_registers -to [get_pins {g_partition*/doc_data*}] \
    -group_path_count 4 -format full_clock_expanded          > $column_paths
report_checks -path_delay max -corner slow -from $doc_registers -to $doc_registers \
    -group_path_count 4 -format full_clock_expanded          >> $column_paths
report_checks -path_delay max -corner slow -from [get_cells {u_broadcast.head*}] -to [get_cells {u_broadcast.g_column*}] \
    -group_path_count 4 -format full_clock_expanded          >> $column_paths
report_checks -path_delay min -corner fast -from $doc_registers -to $doc_registers \
    -group_path_count 4 -format full_clock_expanded          >> $column_paths
