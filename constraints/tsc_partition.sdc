# ----------------------------------------------------------------------------
# tsc_partition.sdc   Scoring partition constraints, all modes
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the cell libraries' units). Sign-off sets
# SIGNOFF_MODE to func or shift; synthesis and layout leave it unset and get
# the flow mode, with the functional clock and the test controls free.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The core period is 943 ps (1.06 GHz) unless CORE_PERIOD names another,
# such as 833 ps for the 1.20 GHz grade
set clock_period 943.0
if {[info exists ::env(CORE_PERIOD)]} {
    set clock_period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
    set clock_period 10000.0
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds the test controls inactive
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan shift on
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode holds the test controls active
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they take 10% both ways on their
# delays, and 10% more on their setup times
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_check 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set data_inputs [all_inputs -no_clocks]

# Left out while the timing views are written, so that no arc carries the
# slow library's input buffer
if {![info exists ::tsc_views] || !$::tsc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every input is registered at the pins and every output comes from a flop,
# so the cluster's channel takes most of the cycle. Each input budget is the
# longest channel from a column register's clock pin to the partition pin at
# SS on the kit update's extraction, plus the cluster's 41 ps of clock skew
# at SS, rounded up to 25 ps (make channel-budget).
set tree_budget   475
set doc_budget    425
set score_budget  375
set reset_budget  350
set test_budget   500
set output_budget 450
if {$mode eq "shift"} {
    set tree_budget   4000
    set doc_budget    4000
    set score_budget  4000
    set reset_budget  4000
    set test_budget   4000
    set output_budget 4000
}

# Broadcast tree beats and control word
set_input_delay  {*}$outside -max $tree_budget [get_ports {tree_* ctl_*}]
set_input_delay  {*}$outside -min 0            [get_ports {tree_* ctl_*}]

# Document bus of the partition's row
set_input_delay  {*}$outside -max $doc_budget [get_ports doc_*]
set_input_delay  {*}$outside -min 0           [get_ports doc_*]

# Score requests and responses
set_input_delay  {*}$outside -max $score_budget  [get_ports {score_read score_addr*}]
set_input_delay  {*}$outside -min 0              [get_ports {score_read score_addr*}]
set_output_delay {*}$outside -max $output_budget [get_ports {score_valid score_data*}]
set_output_delay {*}$outside -min 0              [get_ports {score_valid score_data*}]

# Synchronous reset from the cluster's reset registers
set_input_delay  {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0             [get_ports rst_n]

# Test controls and scan chains
set_input_delay  {*}$outside -max $test_budget   [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0              [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0              [get_ports scan_out*]
