# ----------------------------------------------------------------------------
# partition_views.tcl   Early partition LEF and one corner's Liberty
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty $library
}
read_db $build/placed.odb

# The views leave out the input drivers, so that no arc carries the slow
# library's port buffer twice once the cluster drives the pins
set ::tsc_views 1
read_constraints
set_routing_layers -signal $::setting(signal_layers) -clock $::setting(clock_layers)

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/tsc_partition.lef
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

# Ideal clock and placement parasitics: the clock tree is not built yet, so
# the view carries no insertion delay, and the cluster's tree takes the
# partition's latency from its settings
estimate_parasitics -placement
write_timing_model -library_name tsc_partition_$corner -cell_name tsc_partition \
    $view_dir/tsc_partition_$corner.lib
