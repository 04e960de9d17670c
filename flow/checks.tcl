# ----------------------------------------------------------------------------
# checks.tcl   Stage checks that stop the flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# in a legal orientation, and clear of every other macro and its halo
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set halo  [ord::microns_to_dbu $::setting(macro_halo)]
    set macros {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        lappend macros $inst
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] + $halo && [$b xMin] < [$a xMax] + $halo &&
                [$a yMin] < [$b yMax] + $halo && [$b yMin] < [$a yMax] + $halo} {
                lappend faults "[$first getName] and [$second getName] overlap or share a halo"
            }
        }
    }
    foreach fault $faults {
        puts "CHECK FAIL macro: $fault"
    }
    if {[llength $faults]} {
        error "illegal macro placement ([llength $faults] faults)"
    }
    puts "CHECK PASS macros: [llength $macros] placed legally"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin of every instance is on a net of its kind
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    set count 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    foreach pin [lrange $open 0 19] {
        puts "CHECK FAIL supply pin: $pin"
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are not connected"
    }
    puts "CHECK PASS supplies: $count supply pins connected"
}

# Each supply net reaches every pin on it through the grid, from its block
# pins; cells must sit on their rows for this
proc check_grid {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName]
        }
    }
    puts "CHECK PASS grid: every supply net whole"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc check_constraints {} {
    with_output_to_variable report {check_setup -verbose}
    set lines [lsearch -all -inline -not [split $report "\n"] {}]
    if {[llength $lines]} {
        foreach line [lrange $lines 0 39] {
            puts "CHECK FAIL constraints: $line"
        }
        error "check_setup reports [llength $lines] lines"
    }
    puts "CHECK PASS constraints: check_setup is clean"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Every group whole and fixed, its gates and ties under dont_touch, its
# flops free of it and clocked, and every spare input still on a tie
proc check_spares {} {
    set block [ord::get_db_block]
    set faults {}
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr count
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        set flop [string match *_flop_* $name]
        if {$flop == [$inst isDoNotTouch]} {
            lappend faults "$name [expr {$flop ? {carries} : {lacks}}] dont_touch"
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set pin [[$term getMTerm] getName]
            set net [$term getNet]
            if {$net eq "NULL"} {
                lappend faults "$name/$pin is open"
            } elseif {$pin ni {CLK SE SI} && ![string match spare_*_tie_*_lo [$net getName]]} {
                lappend faults "$name/$pin is on [$net getName], not on a tie"
            }
        }
    }
    set expected [expr {$::setting(spare_groups) * 13}]
    if {$count != $expected} {
        lappend faults "$count spare cells and ties, $expected expected"
    }
    foreach fault [lrange $faults 0 19] {
        puts "CHECK FAIL spares: $fault"
    }
    if {[llength $faults]} {
        error "spare cells changed ([llength $faults] faults)"
    }
    puts "CHECK PASS spares: $count spare cells and ties fixed and free"
}
