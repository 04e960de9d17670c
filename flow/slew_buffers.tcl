# ----------------------------------------------------------------------------
# slew_buffers.tcl   Strong buffers on routed nets that miss slew
# ----------------------------------------------------------------------------

# The buffer stands half way along the driver-to-load route, or else at a
# corner of it, wherever that lies on a row, so that it splits the wire.
# Beside the driver it left 333 ps of slew on a 180 um net, whose far half
# runs in a channel without rows, and at the corner of a straight route it
# stood beside the load and split nothing.
proc on_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc slew_buffers {buffer_cell report stage} {
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set count 0
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin    [get_pins $name]
        # A driver's own pin is mended by the buffers on its loads, which
        # the report lists beside it
        if {[get_property $pin direction] eq "output"} {
            continue
        }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        lassign [[sta::sta_to_db_inst [get_property $driver instance]] getLocation] x_driver y_driver
        lassign [[sta::sta_to_db_inst [get_property $pin instance]] getLocation] x_load y_load
        set dx [expr {$x_load - $x_driver}]
        set dy [expr {$y_load - $y_driver}]
        set half [expr {(abs($dx) + abs($dy)) / 2}]
        set sx [expr {$dx < 0 ? -1 : 1}]
        set sy [expr {$dy < 0 ? -1 : 1}]
        set vertical_first [expr {$half <= abs($dy) ?
            [list $x_driver [expr {$y_driver + $sy * $half}]] :
            [list [expr {$x_driver + $sx * ($half - abs($dy))}] $y_load]}]
        set horizontal_first [expr {$half <= abs($dx) ?
            [list [expr {$x_driver + $sx * $half}] $y_driver] :
            [list $x_load [expr {$y_driver + $sy * ($half - abs($dx))}]]}]
        set place [list $x_driver $y_driver]
        foreach candidate [list $vertical_first $horizontal_first [list $x_driver $y_load] [list $x_load $y_driver]] {
            if {[on_row {*}$candidate]} {
                set place $candidate
                break
            }
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $name \
            -location [lmap value $place {ord::dbu_to_microns $value}] \
            -buffer_name ${stage}_slew -net_name ${stage}_slew_net
        incr count
    }
    puts "$stage: $count slew misses buffered along their route"
}
