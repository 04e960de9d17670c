# ----------------------------------------------------------------------------
# floorplan.tcl   Die, macros, pins and taps of one level
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

read_technology
read_verilog $build/synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------

# Die, rows, tracks, macro placement and pins
source flow/$level/floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $setting(tap_distance) \
    -tapcell_master $tech(tap_cell) \
    -endcap_master  $tech(tap_cell) \
    -halo_width_x   $setting(macro_halo) \
    -halo_width_y   $setting(macro_halo)

check_macros

report_design_area
save_stage floorplan
