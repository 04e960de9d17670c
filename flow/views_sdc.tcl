# ----------------------------------------------------------------------------
# views_sdc.tcl   Hand-off constraints of one mode
# ----------------------------------------------------------------------------

source flow/common.tcl

# The mode comes from SIGNOFF_MODE, as in sign-off's own sessions
set libraries [concat $tech(libs,slow) $tech(macro_libs)]
if {[info exists ::env(PARTITION_VIEWS)]} {
    lappend libraries [file join $::env(PARTITION_VIEWS) tsc_partition_slow.lib]
}
foreach library $libraries {
    read_liberty $library
}
read_db $build/final.odb

# Written as the level's timing views are, without the input drivers and
# with the built tree
set ::tsc_views 1
set ::clock_tree_built 1
read_constraints

write_sdc -no_timestamp -map_hpins $::env(VIEWS_SDC)
puts "views: $level constraints of mode $::env(SIGNOFF_MODE) written to $::env(VIEWS_SDC)"
