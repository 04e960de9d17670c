# ----------------------------------------------------------------------------
# common.tcl   Shared set-up of every layout stage
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_sdc $::env(FLOW_SDC)

source flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Slow corner alone up to placement, where the targets stand; from the
# clock tree on, slow and fast together, for setup and hold at once
proc read_libraries {{corners slow}} {
    global tech
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
            read_liberty {*}$option $library
        }
        if {[info exists ::env(BLOCK_LIBS)]} {
            foreach library $::env(BLOCK_LIBS) {
                read_liberty {*}$option $library
            }
        }
    }
}

proc read_technology {} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    if {[info exists ::env(BLOCK_LEFS)]} {
        foreach lef $::env(BLOCK_LEFS) {
            read_lef $lef
        }
    }
    read_libraries
}

proc read_constraints {} {
    global tech flow_sdc
    read_sdc $flow_sdc
    source $tech(set_rc)
    set_dont_use $tech(dont_use)
}

proc load_stage {name {corners slow}} {
    global build
    read_libraries $corners
    read_db $build/$name.odb
    read_constraints
    set_routing_layers -signal $::setting(signal_layers) -clock $::setting(clock_layers)
}

# ----------------------------------------------------------------------------
# Level hooks
# ----------------------------------------------------------------------------

# A generic stage hands a step to the level where its settings name a
# command for it, and returns whether it did. An empty command drops the
# step at that level.
proc level_hook {step args} {
    if {![info exists ::setting(hook,$step)]} {
        return 0
    }
    uplevel #0 [concat $::setting(hook,$step) $args]
    return 1
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# One line a corner, in ps, for the stage reports and the run record
proc report_corners {stage {corners {slow fast}}} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
            lappend figures [format "%s WNS %7.1f TNS %9.1f" $check $worst $total]
        }
        puts [format "timing: %-12s %-5s %s" $stage $corner [join $figures "   "]]
    }
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

# The database is the place-and-route tool's own; sign-off and the open
# tools read the DEF and the netlist.
proc save_stage {name} {
    global build
    write_db      $build/$name.odb
    write_def     $build/$name.def
    write_verilog $build/$name.v
}

# Clock arrival at every register and macro clock pin, late at the slow
# corner and early at the fast one, where each is the extreme. The gates'
# own clock pins are left out: they are meant to be early.
proc report_clock_arrivals {stage} {
    set sinks {}
    foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {![string match ICG* $cell]} {
            lappend sinks $pin
        }
    }
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set arrivals [lmap pin $sinks {get_property $pin $property}]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock: %-12s %-5s %d sinks, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" \
            $stage $corner [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
}
