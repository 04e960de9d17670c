# ----------------------------------------------------------------------------
# eco_views.tcl   Hand-off views of an ECO'd level, one corner
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
set libraries [concat $tech(libs,$corner) $tech(macro_libs)]
if {[info exists ::env(PARTITION_VIEWS)]} {
    lappend libraries [file join $::env(PARTITION_VIEWS) tsc_partition_$corner.lib]
}
foreach library $libraries {
    read_liberty $library
}
read_db $build/final.odb

# The views are written without the input drivers, which belong to the
# level that instantiates this one, and with the built tree
set ::tsc_views 1
set ::clock_tree_built 1
read_constraints

# A hand-off folder of its own, where one is named, keeps the level's folder
# untouched
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The ECO stage's open extraction with the update's rules, which sign-off
# also reads, serves every corner. The router's own extraction read the
# cluster 29 ps lighter.
read_spef $build/final.spef
file copy -force $build/final.spef $views/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v
    write_sdc -no_timestamp -map_hpins $views/$level.sdc
}
