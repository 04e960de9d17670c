# ----------------------------------------------------------------------------
# synth.tcl   Synthesis of one level with gatesyn
# ----------------------------------------------------------------------------

source $env(TECH_TCL)

set top     $env(SYNTH_TOP)
set out     $env(SYNTH_OUT)
set sources [split [string trim [read [open $env(SYNTH_SOURCES)]]] "\n"]
set boxes   [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set blocks  [expr {[info exists env(SYNTH_BLOCK_LIBS)] ? $env(SYNTH_BLOCK_LIBS) : ""}]
file mkdir $out

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Cell libraries first, since the first one sets the units (ps, fF)
foreach library $tech(libs,slow) {
    read_liberty -cache $env(SYNTH_CACHE) $library
}
foreach library [concat $tech(macro_libs) $blocks] {
    read_liberty $library
}

read_lef -tech $tech(tech_lef)
read_lef -library {*}$tech(cell_lefs)

set_dont_use $tech(synthesis_dont_use)
flow_source $tech(set_rc)

# ----------------------------------------------------------------------------
# Registers and rules
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL and never hold a complement, for the
# equivalence check, sign-off's register checks and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -off

set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set blackbox_options {}
foreach box $boxes {
    lappend blackbox_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$blackbox_options {*}$sources

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out/synth.v
report_results                       > $out/results.rpt
report_cell_usage -flat              > $out/cells.rpt
report_estimate                      > $out/estimate.rpt
report_checks -path_count 20         > $out/timing.rpt
report_design_area                   > $out/area.rpt
