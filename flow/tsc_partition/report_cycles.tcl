# ----------------------------------------------------------------------------
# report_cycles.tcl   Level cycles A and C at each feature bank
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage placed
estimate_parasitics -placement

set block [ord::get_db_block]

proc location {name} {
    set inst [[ord::get_db_block] findInst $name]
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst path as {slack arrival start end}
proc worst {from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    list [get_property $path slack] $arrival \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# ----------------------------------------------------------------------------
# Stage registers
# ----------------------------------------------------------------------------

# Cycle A starts at a stage's child registers, which select the node, and
# cycle C ends there with the compare result
set stages [get_cells -hierarchical u_level*child_*]
if {![llength $stages]} {
    error "cycles: no level stage registers found"
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set rows {}
foreach macro [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set name [get_full_name $macro]
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pin_edge [list [ord::dbu_to_microns $edge] \
                       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]

    set address [get_pins -of_objects $macro -filter "direction == input"]
    set cycle_a [worst $stages $address]

    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set registers [get_cells -of_objects [get_fanout -from $outputs -endpoints_only]]
    set cycle_c [worst $registers $stages]

    set reach 0.0
    if {[llength $cycle_c]} {
        set end [lindex [split [lindex $cycle_c 3] /] 0]
        lassign [location $end] x y
        set reach [expr {abs($x - [lindex $pin_edge 0]) + abs($y - [lindex $pin_edge 1])}]
    }
    lappend rows [list $name [$inst getOrient] $pin_edge $reach $cycle_a $cycle_c]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rows [lsort -real -decreasing -index 3 $rows]
puts "cycles: per bank, farthest first (arrival and slack in ps, reach in um from the pin edge)"
puts [format "%-36s %-4s %7s %9s %8s %9s %8s" bank orient reach A_arrival A_slack C_arrival C_slack]
foreach row $rows {
    lassign $row name orient edge reach cycle_a cycle_c
    puts [format "%-36s %-4s %7.1f %9.1f %8.1f %9.1f %8.1f" $name $orient $reach \
        [lindex $cycle_a 1] [lindex $cycle_a 0] [lindex $cycle_c 1] [lindex $cycle_c 0]]
}
set farthest [lindex $rows 0]
puts ""
puts "farthest bank [lindex $farthest 0]"
puts "  cycle A [lindex $farthest 4 1] ps arrival, slack [lindex $farthest 4 0] ps: [lindex $farthest 4 2] -> [lindex $farthest 4 3]"
puts "  cycle C [lindex $farthest 5 1] ps arrival, slack [lindex $farthest 5 0] ps: [lindex $farthest 5 2] -> [lindex $farthest 5 3]"

set macro [get_cells [lindex $farthest 0]]
report_checks -from $stages -to [get_pins -of_objects $macro -filter "direction == input"] \
    -path_delay max -fields {fanout cap slew} -digits 1
set registers [get_cells -of_objects [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only]]
report_checks -from $registers -to $stages -path_delay max -fields {fanout cap slew} -digits 1
