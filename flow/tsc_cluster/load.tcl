# ----------------------------------------------------------------------------
# load.tcl   Cluster stage loading and reports at two corners
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# The partition's Liberty view of each corner, from the folder that the
# make include names
proc partition_view {corner} {
    return [file join $::env(PARTITION_VIEWS) tsc_partition_$corner.lib]
}

# Signal wires are priced on the channel layers, where the cluster's long
# buses run, and not by the kit's mean of M2 to M7, whose resistance is 60%
# higher and filled the column gaps with slew buffers. Clock wires are
# priced on the trunk's layer, whose hops set the balance; the leaf trees
# are built on their own layer's price.
proc cluster_wire_rc {} {
    set_wire_rc -signal -layers $::setting(signal_rc_layers)
    set_wire_rc -clock  -layer  $::setting(trunk_rc_layer)
}

# Slow and fast corners in one session, so that setup and hold are
# repaired together
proc load_cluster {name {corners {slow fast}}} {
    global tech build
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [concat $tech(libs,$corner) $tech(macro_libs) [partition_view $corner]] {
            read_liberty -corner $corner $library
        }
    }
    read_db $build/$name.odb
    read_constraints
    cluster_wire_rc
    set_routing_layers -signal $::setting(signal_layers) -clock $::setting(clock_layers)
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The timer sees extracted wires only through a SPEF file, read back for
# each corner. Without that round trip it kept pricing the trunk by
# estimate, and a 150 um hop read 25 ps where sign-off found 72 to 121 ps.
# OpenROAD extracts the written DEF with the kit's rules, as sign-off does:
# this tool's own extraction gave the spaced trunk wires a quarter less
# capacitance, and the east end of the trunk 58 ps less delay. Nets that an
# edit makes keep the placement estimate until the next extraction.
proc read_extracted {name} {
    global build
    set ::env(EXTRACT_DEF)  $build/$name.def
    set ::env(EXTRACT_SPEF) $build/$name.spef
    exec openroad -threads $::env(THREADS) -no_splash -exit flow/extract.tcl \
        > $build/logs/extract_$name.log 2>@1
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$name.spef
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# One line a corner in ps, for the stage logs and the run record
proc report_cluster_timing {stage {corners {slow fast}}} {
    foreach corner $corners {
        set figures {}
        foreach {check side} {setup max hold min} {
            set scene [sta::find_scene $corner]
            set worst [sta::worst_slack_scene $scene $side]
            set total [sta::total_negative_slack_scene_cmd $scene $side]
            lappend figures [format "%s WNS %7.1f TNS %9.1f" $check \
                [expr {$worst * 1e12}] [expr {$total * 1e12}]]
        }
        puts [format "timing: %-14s %-5s %s" $stage $corner [join $figures "   "]]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The partition's clock tree path, clock pin to registers, from its view:
# the longest at the slow corner, the shortest at the fast one, read off
# the table at the slew at its clock pin, or at the setting's where none is
# given. A view written with an ideal clock carries zero, and the settings
# stand in.
proc partition_latency {corner {slew ""}} {
    global partition_clock_table
    if {$slew eq ""} {
        set slew $::setting(partition_clock_slew)
    }
    if {![info exists partition_clock_table($corner)]} {
        set kind [expr {$corner eq "fast" ? "min" : "max"}]
        set handle [open [partition_view $corner]]
        set text [read $handle]
        close $handle
        set table {}
        set start [string first {pin("clk")} $text]
        set pattern "${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
        if {$start >= 0 && [regexp -start $start $pattern $text -> template values]} {
            set slews [list 0]
            if {[regexp "lu_table_template\\($template\\)\\s*.\\s*variable_1\\s*:\\s*input_net_transition;\\s*index_1\\(\"(\[^\"\]+)\"\\)" \
                    $text -> index]} {
                set slews [split $index ,]
            }
            set table [list $slews [split $values ,]]
        }
        set partition_clock_table($corner) $table
    }
    set latency 0.0
    lassign $partition_clock_table($corner) slews values
    if {[llength $values]} {
        set latency [lindex $values end]
        for {set point 0} {$point < [llength $slews] - 1} {incr point} {
            set low  [lindex $slews $point]
            set high [lindex $slews [expr {$point + 1}]]
            if {$slew <= $high} {
                set share [expr {max(0.0, double($slew - $low) / ($high - $low))}]
                set latency [expr {[lindex $values $point] +
                    $share * ([lindex $values [expr {$point + 1}]] - [lindex $values $point])}]
                break
            }
        }
        if {[llength $slews] == 1} {
            set latency [lindex $values 0]
        }
    }
    if {$latency < 1.0} {
        set latency $::setting(partition_latency,$corner)
        puts "clock: the $corner view of the partition has no clock latency, taking $latency ps"
    }
    return $latency
}

# Late arrivals at the slow corner and early ones at the fast corner, each
# the extreme, at the cluster's own registers and at every partition's
# registers (clock pin plus the view's latency). Spread is the skew.
proc report_cluster_clock {stage report} {
    set handle [open $report w]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set slew_property [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]
        set own {}
        set blocks [dict create]
        foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
            set inst [sta::sta_to_db_inst [get_property $pin instance]]
            set arrival [get_property $pin $property]
            if {[[$inst getMaster] getName] eq "tsc_partition"} {
                set latency [partition_latency $corner [get_property $pin $slew_property]]
                dict set blocks [$inst getName] [expr {$arrival + $latency}]
            } elseif {[get_property [get_property $pin clocks] full_name] eq "clk"} {
                lappend own $arrival
            }
        }
        set all [concat $own [dict values $blocks]]
        set low  [tcl::mathfunc::min {*}$own]
        set high [tcl::mathfunc::max {*}$own]
        set mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
        set lines {}
        lappend lines [format "%-12s %-5s %-32s %8s %8s %8s %8s" stage corner sinks low high mean spread]
        lappend lines [format "%-12s %-5s %-32s %8.1f %8.1f %8.1f %8.1f" $stage $corner \
            "cluster registers ([llength $own])" $low $high $mean [expr {$high - $low}]]
        foreach name [lsort -dictionary [dict keys $blocks]] {
            set value [dict get $blocks $name]
            lappend lines [format "%-12s %-5s %-32s %8.1f %8.1f %8.1f %8s" $stage $corner \
                [string map {\\ {}} $name] $value $value $value "-"]
        }
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        lappend lines [format "%-12s %-5s %-32s %8.1f %8.1f %8s %8.1f" $stage $corner \
            "whole cluster" $low $high "" [expr {$high - $low}]]
        foreach line $lines {
            puts $handle $line
            puts "clock: $line"
        }
        puts $handle ""
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

# check_setup as in the stage checks, but an input port that drives nothing
# is no fault. Once its delay names a reference pin, the timer lists such a
# port (the APB write data above bit 15) as an unconstrained endpoint of its
# own, though no path starts or ends there.
proc check_cluster_constraints {} {
    set block [ord::get_db_block]
    with_output_to_variable report {check_setup -verbose}
    set faults {}
    set unloaded 0
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
            ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
            incr unloaded
            continue
        }
        lappend faults $line
    }
    if {[llength $faults] == 1 &&
        [regexp {There are (\d+) unconstrained endpoints} [lindex $faults 0] -> count] &&
        $count == $unloaded} {
        set faults {}
    }
    foreach line [lrange $faults 0 39] {
        puts "CHECK FAIL constraints: $line"
    }
    if {[llength $faults]} {
        error "check_setup reports [llength $faults] lines"
    }
    puts "CHECK PASS constraints: check_setup is clean but for $unloaded input ports that drive nothing"
}
