# ----------------------------------------------------------------------------
# hold_classes.tcl   Hold buffers of a database counted by class
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    string match hold* [$inst getName]
}

# Follows a chain of hold buffers to the pins that it ends on
proc chain_loads {inst} {
    set loads {}
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[is_hold $next]} {
                lappend loads {*}[chain_loads $next]
            } else {
                lappend loads [list [$next getName] [[$load getMTerm] getName]]
            }
        }
        foreach port [$net getBTerms] {
            lappend loads [list PORT [$port getName]]
        }
    }
    return $loads
}

# Walks back through hold buffers and the port buffers to the chain's driver
proc chain_source {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set net [$term getNet]
        if {[llength [$net getBTerms]] > 0} {
            return PORT
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set previous [$driver getInst]
                if {[is_hold $previous] || [string match input* [$previous getName]]} {
                    return [chain_source $previous]
                }
                return [[$previous getMaster] getName]
            }
        }
    }
    return NONE
}

# Scan when the chain ends on a scan input, port when it starts at an input
# port, macro when it ends on a macro pin, otherwise functional
set counts [dict create scan 0 port 0 macro 0 functional 0]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set loads [chain_loads $inst]
    set pins [lmap load $loads {lindex $load 1}]
    set class functional
    if {[lsearch -glob $pins SI] >= 0} {
        set class scan
    } elseif {[chain_source $inst] eq "PORT"} {
        set class port
    } else {
        foreach load $loads {
            set target [$block findInst [lindex $load 0]]
            if {$target ne "NULL" && [[$target getMaster] isBlock]} {
                set class macro
            }
        }
    }
    dict incr counts $class
}
set cells [llength [$block getInsts]]
puts [format "hold: %d hold buffers of %d instances" $total $cells]
dict for {class count} $counts {
    puts [format "hold: %-10s %5d" $class $count]
}
