# ----------------------------------------------------------------------------
# place_global.tcl   Cluster global placement, scan chains and repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

load_stage grid
cluster_wire_rc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $setting(place_density)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/tsc_cluster/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A buffer at every data port, so that no port meets logic straight away
buffer_ports -inputs -outputs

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

estimate_parasitics -placement
repair_design -case_ports
global_placement -incremental -timing_driven -density $setting(place_density)

# The channel hops and the wide enables of the row buses need more than
# sizing for slew, so setup is repaired at placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setting(setup_margin)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_constraints
check_macros
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage global
