# ----------------------------------------------------------------------------
# partition_views.tcl   Early partition LEF and slow Liberty
# ----------------------------------------------------------------------------

source flow/common.tcl

# The views leave out the input drivers, so that no arc carries the slow
# library's port buffer twice once the cluster drives the pins
set ::tsc_views 1
load_stage placed

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $view_dir/tsc_partition.lef

# ----------------------------------------------------------------------------
# Slow timing view
# ----------------------------------------------------------------------------

# Ideal clock and placement parasitics: the clock tree is not built yet, so
# the view carries no insertion delay
estimate_parasitics -placement
write_timing_model -library_name tsc_partition_slow -cell_name tsc_partition \
    $view_dir/tsc_partition_slow.lib
