# ----------------------------------------------------------------------------
# abstract.tcl   Block LEF and one corner's Liberty view
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty $library
}
read_db $build/placed.odb

# The views are written without the input drivers, which belong to the
# cluster that instantiates the block
set tsc_views 1
read_sdc $flow_sdc
source $tech(set_rc)
estimate_parasitics -placement

set views $build/views
file mkdir $views
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
