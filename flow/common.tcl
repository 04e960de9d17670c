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

# Slow corner only: placement is timed where the targets stand
proc read_libraries {} {
    global tech
    foreach library [concat $tech(libs,slow) $tech(macro_libs)] {
        read_liberty $library
    }
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach library $::env(BLOCK_LIBS) {
            read_liberty $library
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

proc load_stage {name} {
    global build
    read_libraries
    read_db $build/$name.odb
    read_constraints
    set_routing_layers -signal $::setting(signal_layers) -clock $::setting(clock_layers)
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
