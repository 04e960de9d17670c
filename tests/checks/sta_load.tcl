# ----------------------------------------------------------------------------
# sta_load.tcl   Routed netlists, parasitics and constraints of one corner
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set corner   $::env(CHECK_CORNER)
set top      $::env(CHECK_TOP)
set netlists $::env(CHECK_NETLISTS)
set sdc      $::env(CHECK_SDC)
set mode     $::env(CHECK_MODE)

# Every input must be there, or the session stops before it times anything
foreach path [concat $netlists $sdc $::env(CHECK_TOP_SPEF) $::env(CHECK_BLOCK_SPEF)] {
    if {![file exists $path]} {
        puts "CHECK FAIL: $path not found"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty $library
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's own, then the partition's for every copy of it
if {$::env(CHECK_TOP_SPEF) ne ""} {
    read_spef $::env(CHECK_TOP_SPEF)
}
set partitions {}
if {$::env(CHECK_BLOCK_SPEF) ne ""} {
    foreach instance [get_cells -filter "ref_name == tsc_partition"] {
        lappend partitions [get_full_name $instance]
        read_spef -path [get_full_name $instance] $::env(CHECK_BLOCK_SPEF)
    }
    if {![llength $partitions]} {
        puts "CHECK FAIL: a partition SPEF was given, and $top holds no tsc_partition"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $sdc

# Drivers without parasitics are timed as ideal wires; unloaded macro
# outputs are among them
sta::redirect_string_begin
report_parasitic_annotation
puts "annotation: [string map {"\n" " "} [string trim [sta::redirect_string_end]]]"
