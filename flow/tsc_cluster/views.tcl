# ----------------------------------------------------------------------------
# views.tcl   Cluster hand-off views of one corner
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach library [concat $tech(libs,$corner) $tech(macro_libs) \
                        [file join $::env(PARTITION_VIEWS) tsc_partition_$corner.lib]] {
    read_liberty $library
}
read_db $build/final.odb

# The views are written without the input drivers, which belong to the
# level that instantiates the cluster
set ::clock_tree_built 1
set ::tsc_views 1
read_constraints

# A hand-off folder of its own, where one is named, keeps the level's folder
# untouched
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics and timing view
# ----------------------------------------------------------------------------

# The final stage's extraction, with the kit's rules, serves every corner
read_spef $build/final.spef
file copy -force $build/final.spef $views/tsc_cluster_$corner.spef
write_timing_model -library_name tsc_cluster_$corner -cell_name tsc_cluster \
    $views/tsc_cluster_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, netlist and constraints
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/tsc_cluster.lef
    write_verilog $views/tsc_cluster.v
    write_sdc -no_timestamp $views/tsc_cluster.sdc
}
