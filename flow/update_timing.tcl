# ----------------------------------------------------------------------------
# update_timing.tcl   Routed timing under one kit variant's extraction
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)
set out      $::env(UPDATE_OUT)
set corners  {slow fast}
set mode     [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set database $build/final.odb
set inputs   [list $database $flow_sdc $tech(rcx_rules) $tech(set_rc)]
foreach corner $corners {
    lappend inputs {*}$tech(libs,$corner) {*}$tech(macro_libs)
    if {[info exists ::env(PARTITION_VIEWS)]} {
        set view($corner) [file join $::env(PARTITION_VIEWS) tsc_partition_$corner.lib]
        lappend inputs $view($corner)
    }
}
foreach path $inputs {
    if {![file isfile $path]} {
        puts "update: missing input $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
        read_liberty -corner $corner $library
    }
    if {[info exists view($corner)]} {
        read_liberty -corner $corner $view($corner)
    }
}
read_db $database

set ::clock_tree_built 1
read_sdc $flow_sdc
source $tech(set_rc)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The extraction reaches the timer only through the SPEF file, which is read
# once for each corner
file mkdir $out
set spef $out/$level.spef
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out/timing.rpt w]

proc emit {text} {
    global report
    puts $report $text
    puts $text
}

proc pin_name {pin} {
    return [string map {\\ {}} [get_full_name $pin]]
}

proc by_slack {first second} {
    set difference [expr {[$first slack] - [$second slack]}]
    return [expr {$difference < 0 ? -1 : $difference > 0 ? 1 : 0}]
}

emit "level:   $level"
emit "variant: $tech(variant), wire capacitance x $tech(capacitance_scale) on M1 to M7"
emit "mode:    $mode"
emit "rules:   $tech(rcx_rules)"
emit ""

# Corner summary
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {check side} {setup max hold min} {
        set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
        lappend figures [format "%s WNS %7.1f TNS %9.1f" $check $worst $total]
    }
    emit [format "timing: %-5s %s" $corner [join $figures "   "]]
}
emit ""

# Ten worst setup endpoints at the slow corner
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command by_slack $ends]
emit [format "worst: %-4s %8s  %-58s %s" rank slack startpoint endpoint]
set rank 0
foreach end [lrange $ends 0 9] {
    incr rank
    emit [format "worst: %-4d %8.1f  %-58s %s" $rank [expr {[$end slack] * 1e12}] \
        [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
}
emit ""

# Five worst hold endpoints at the fast corner
set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
set ends [lsort -command by_slack $ends]
emit [format "hold:  %-4s %8s  %-58s %s" rank slack startpoint endpoint]
set rank 0
foreach end [lrange $ends 0 4] {
    incr rank
    emit [format "hold:  %-4d %8.1f  %-58s %s" $rank [expr {[$end slack] * 1e12}] \
        [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
}
emit ""

# ----------------------------------------------------------------------------
# Named path groups
# ----------------------------------------------------------------------------

# Each group is a name and the find_timing_paths options that select it. A
# group that selects no path stops the run, since its figure would read as
# missing margin rather than as a wrong pattern.
if {$level eq "tsc_partition"} {
    set groups [list \
        "broadcast pins"        [list -from [get_ports {tree_* ctl_*}]] \
        "broadcast registers"   [list -from [get_cells {tree_*_q* run* start*}]] \
        "crossbar cycle A"      [list -to [get_pins {g_bank*u_macro/addr_in* g_bank*u_macro/ce_in}]] \
        "crossbar cycle C"      [list -from [get_cells {g_bank*u_bank.bin*}] -to [get_cells {u_level*child_index*}]] \
        "score read pins"       [list -from [get_ports {score_read score_addr*}]] \
        "score merge outputs"   [list -to [get_ports {score_valid score_data*}]]]
} else {
    set groups [list \
        "broadcast channel hop" [list -from [get_cells {u_broadcast.head*}] -to [get_cells {u_broadcast.g_column*}]] \
        "broadcast to pins"     [list -from [get_cells {u_broadcast.g_column*}] \
                                     -to [get_pins {g_partition*u_partition/tree_* g_partition*u_partition/ctl_*}]] \
        "score requests"        [list -to [get_pins {g_partition*u_partition/score_read g_partition*u_partition/score_addr*}]] \
        "score merge inputs"    [list -through [get_pins {g_partition*u_partition/score_valid g_partition*u_partition/score_data*}]] \
        "score merge chain"     [list -from [get_cells {u_score_path.merge*}] -to [get_cells {u_score_path.*}]]]
}

emit [format "path: %-22s %-5s %8s %8s  %-50s %s" group corner setup hold startpoint endpoint]
foreach {name options} $groups {
    set late  [find_timing_paths -path_delay max -scenes slow {*}$options -group_path_count 1 -sort_by_slack]
    set early [find_timing_paths -path_delay min -scenes fast {*}$options -group_path_count 1 -sort_by_slack]
    if {[llength $late] == 0 || [llength $early] == 0} {
        puts "update: path group '$name' selects no path"
        exit 1
    }
    set worst [lindex [lsort -command by_slack $late] 0]
    set first [lindex [lsort -command by_slack $early] 0]
    emit [format "path: %-22s %-5s %8.1f %8.1f  %-50s %s" $name slow/fast \
        [expr {[$worst slack] * 1e12}] [expr {[$first slack] * 1e12}] \
        [pin_name [get_property $worst startpoint]] [pin_name [get_property $worst endpoint]]]
}

close $report
