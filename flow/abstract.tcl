# ----------------------------------------------------------------------------
# abstract.tcl   Hand-off views of the routed block, one corner
# ----------------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output
set corner $::env(VIEW_CORNER)
foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty $library
}
read_db $build/final.odb

# The views are written without the input drivers, which belong to the
# cluster that instantiates the block, and with the built tree
set tsc_views 1
set ::clock_tree_built 1
read_sdc $flow_sdc
source $tech(set_rc)

# A hand-off folder of its own, where one is named, keeps the level's folder
# untouched
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's SPEF holds the
# same wires
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    write_verilog $views/$level.v
    write_sdc -map_hpins $views/$level.sdc
}
