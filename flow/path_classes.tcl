# ----------------------------------------------------------------------------
# path_classes.tcl   Setup misses of a routed level grouped by path class
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set level    $::env(LEVEL)
set database $::env(CLASS_DB)
set flow_sdc $::env(FLOW_SDC)
set out      $::env(CLASS_OUT)
set near_ps  [expr {[info exists ::env(CLASS_NEAR_PS)] ? $::env(CLASS_NEAR_PS) : 50.0}]
file mkdir [file dirname $out]

# ----------------------------------------------------------------------------
# Loading, slow corner
# ----------------------------------------------------------------------------

foreach library [concat $tech(libs,slow) $tech(macro_libs)] {
    read_liberty $library
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty [file join $::env(PARTITION_VIEWS) tsc_partition_slow.lib]
}
read_db $database

set ::clock_tree_built 1
read_sdc $flow_sdc
source $tech(set_rc)

# A SPEF from the sign-off extraction when one is named, else the router's
# own extraction with the variant's rules
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
    set source "SPEF $::env(CLASS_SPEF)"
    read_spef $::env(CLASS_SPEF)
} else {
    set source "router's extraction, $tech(rcx_rules)"
    extract_parasitics -ext_model_file $tech(rcx_rules)
    write_spef $out.spef
    read_spef $out.spef
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Slacks are in the libraries' unit, ps. A class is the startpoint and endpoint register or port with bit indices
# taken off, so that the bits of one bus count together
proc class_name {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[get_property $pin is_port]} {
        return [regsub -all {\[\d+\]} $name {}]
    }
    set name [regsub {/[^/]+$} $name {}]
    set name [regsub -all {\[\d+\]} $name {}]
    return [regsub {\$_\w+$} $name {}]
}

proc is_hold_cell {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set inst [get_property $pin instance]
    return [string match hold* [get_property $inst name]]
}

set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $near_ps -sort_by_slack]

set classes [dict create]
set hold_near [dict create]
set failing 0
set near 0
foreach end $ends {
    set slack [get_property $end slack]
    set key "[class_name [get_property $end startpoint]] -> [class_name [get_property $end endpoint]]"
    incr near
    if {$slack < 0} {
        incr failing
    }
    if {![dict exists $classes $key]} {
        dict set classes $key [list 0 0 $slack]
    }
    lassign [dict get $classes $key] missed within worst
    if {$slack < 0} {
        incr missed
    }
    dict set classes $key [list $missed [incr within] [expr {min($worst, $slack)}]]
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[is_hold_cell $pin]} {
            dict set hold_near [get_property [get_property $pin instance] name] 1
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out w]
proc emit {text} {
    global report
    puts $report $text
    puts $text
}

set clock_period [expr {[get_property [get_clocks clk] period] * 1.0}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
emit "classes: level $level, slow corner, clk period $clock_period ps"
emit "classes: parasitics from $source"
emit [format "classes: worst setup %.1f ps, %d failing endpoints, %d within %.0f ps" \
    $worst_setup $failing $near $near_ps]
emit [format "classes: %d hold buffers on paths within %.0f ps of setup" [dict size $hold_near] $near_ps]
emit ""
emit [format "class: %6s %6s %9s  %s" failing near worst "startpoint -> endpoint"]
set rows {}
dict for {key figures} $classes {
    lappend rows [list $key {*}$figures]
}
foreach row [lsort -real -index 3 $rows] {
    lassign $row key missed within worst
    emit [format "class: %6d %6d %9.1f  %s" $missed $within $worst $key]
}
close $report
