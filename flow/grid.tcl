# ----------------------------------------------------------------------------
# grid.tcl   Power grid of one level
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl

load_stage scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Level grid
# ----------------------------------------------------------------------------

source flow/$level/grid.tcl
pdngen

check_supplies
check_grid
save_stage grid
