# ----------------------------------------------------------------------------
# place_global.tcl   Cluster port buffers, repeaters and placed repair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# A buffer at every data port, so that no port meets logic straight away.
# The buffers and the port nets are kept out of the repairs: the setup
# repair once rebuilt score_tready's buffer into its logic, and sign-off
# then found the port meeting a gate.
buffer_ports -inputs -outputs -buffer_cell $setting(port_buffer)
foreach port [concat [all_inputs] [all_outputs]] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set ends {}
    foreach end [get_pins -quiet -of_objects $net] {
        if {![get_property $end is_port]} {
            lappend ends $end
        }
    }
    if {[llength $ends] == 1 && [get_property [get_cells -of_objects $ends] ref_name] eq $setting(port_buffer)} {
        set_dont_touch [get_cells -of_objects $ends]
        set_dont_touch $net
    }
}

# ----------------------------------------------------------------------------
# Test mode repeaters
# ----------------------------------------------------------------------------

# test_mode is held by case analysis in every mode, so the repairs see no
# edge on it, yet it runs the width of the die to the eight partitions. A
# chain of repeaters from the port, one at the west end of each column just
# below the centre channel, keeps its edge sharp.
set block   [ord::get_db_block]
set columns [expr {$setting(partitions) / 2}]
set test_net [[$block findBTerm test_mode] getNet]
set column_pins [dict create]
set column_boxes [dict create]
foreach term [$test_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "tsc_partition" &&
        [regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict lappend column_pins [expr {$index % $columns}] $term
        if {$index < $columns} {
            dict set column_boxes $index [$inst getBBox]
        }
    }
}
set driver $test_net
set repeater_master [[ord::get_db] findMaster $setting(test_mode_buffer)]
for {set column 0} {$column < $columns} {incr column} {
    set box [dict get $column_boxes $column]
    set x [expr {$column == 0 ? [$box xMin] / 2 : [$box xMin] - [ord::microns_to_dbu $setting(column_gap)] / 2}]
    set y [expr {[$box yMax] - [ord::microns_to_dbu 1.5]}]
    set repeater [odb::dbInst_create $block $repeater_master test_mode_repeater_$column]
    set output [odb::dbNet_create $block test_mode_column_$column]
    [$repeater findITerm A] connect $driver
    [$repeater findITerm Y] connect $output
    foreach term [dict get $column_pins $column] {
        $term disconnect
        $term connect $output
    }
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    set driver $output
}

# ----------------------------------------------------------------------------
# Reset pin repeaters
# ----------------------------------------------------------------------------

# In shift mode the reset pin reaches every register through the bypass of
# the core reset synchroniser, under the constraints' 900 ps bound, which
# the flow's own mode never times. The pin's way to the synchroniser in the
# middle gap gets strong repeaters, north in the west strip and east
# through the first gap, in place of the slew repair's small buffers, which
# took 390 ps of it.
set reset_port [$block findBTerm $setting(reset_port)]
set reset_net  [$reset_port getNet]
foreach term [$reset_net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] eq $setting(port_buffer)} {
        set reset_net [[[$term getInst] findITerm Y] getNet]
    }
}
set reset_loads {}
foreach term [$reset_net getITerms] {
    if {[$term isInputSignal]} {
        lappend reset_loads $term
    }
}
set pin_box    [$reset_port getBBox]
set west_x     [expr {[ord::microns_to_dbu $setting(west_strip)] / 2}]
set first_gap  [expr {[[dict get $column_boxes 0] xMax] + [ord::microns_to_dbu $setting(column_gap)] / 2}]
set reset_points [list \
    [list $west_x [expr {([$pin_box yMin] + $reset_y) / 2}]] \
    [list $west_x $reset_y] \
    [list $first_gap $reset_y]]
set reset_master [[ord::get_db] findMaster $setting(reset_buffer)]
set driver $reset_net
set stage 0
foreach point $reset_points {
    set repeater [odb::dbInst_create $block $reset_master reset_repeater_$stage]
    set output [odb::dbNet_create $block reset_pin_stage_$stage]
    [$repeater findITerm A] connect $driver
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {int([lindex $point 0])}] [expr {int([lindex $point 1])}]
    $repeater setPlacementStatus PLACED
    set driver $output
    incr stage
}
foreach term $reset_loads {
    $term disconnect
    $term connect $driver
}
set_dont_touch [get_cells reset_repeater_*]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -case_ports
global_placement -incremental -timing_driven -density $setting(place_density)

# The channel hops and the wide enables of the row buses need more than
# sizing for slew, so setup is repaired at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setting(setup_margin)
