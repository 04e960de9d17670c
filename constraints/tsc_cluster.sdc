# ----------------------------------------------------------------------------
# tsc_cluster.sdc   Tree scorer cluster constraints, all modes
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the cell libraries' units). Sign-off sets
# SIGNOFF_MODE to func or shift; synthesis and layout leave it unset and get
# the flow mode, which is func with the test controls free.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The core period is 943 ps (1.06 GHz) unless CORE_PERIOD names another,
# such as 833 ps for the 1.20 GHz grade
set core_period 943.0
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set apb_period  10000.0
if {$mode eq "shift"} {
    set core_period 10000.0
}

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronisers in the path
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
    # The flow leaves scan_en free but holds the reset bypass off, so that
    # the reset pins are not timed straight into every register
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan shift on
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode lets the reset pins bypass their synchronisers
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they take 10% both ways
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 fakeregfile_32x46} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -early -cell_delay 0.90 $macro_cells
        set_timing_derate -late  -cell_delay 1.10 $macro_cells
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

if {![info exists ::tsc_views] || !$::tsc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the port registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival pclk]

# The functional budgets hold in func and in the flow. Shift mode has none,
# since only the scan ports carry data at the shift clock.
if {$mode ne "shift"} {
    # Tree link
    set_input_delay  {*}$core_outside -max 375 [get_ports {tree_valid tree_last tree_data*}]
    set_input_delay  {*}$core_outside -min 0   [get_ports {tree_valid tree_last tree_data*}]
    set_output_delay {*}$core_outside -max 375 [get_ports tree_credit]
    set_output_delay {*}$core_outside -min 0   [get_ports tree_credit]

    # Document stream
    set_input_delay  {*}$core_outside -max 470 [get_ports {doc_tvalid doc_tlast doc_tdata*}]
    set_input_delay  {*}$core_outside -min 0   [get_ports {doc_tvalid doc_tlast doc_tdata*}]
    set_output_delay {*}$core_outside -max 470 [get_ports doc_tready]
    set_output_delay {*}$core_outside -min 0   [get_ports doc_tready]

    # Score stream
    set_input_delay  {*}$core_outside -max 425 [get_ports score_tready]
    set_input_delay  {*}$core_outside -min 0   [get_ports score_tready]
    set_output_delay {*}$core_outside -max 425 [get_ports {score_tvalid score_tlast score_tdata*}]
    set_output_delay {*}$core_outside -min 0   [get_ports {score_tvalid score_tlast score_tdata*}]

    # APB
    set_input_delay  {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
    set_input_delay  {*}$apb_outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
    set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
    set_output_delay {*}$apb_outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]
}

# ----------------------------------------------------------------------------
# Scan chains: every chain on clk but the last, which holds the pclk flops
# ----------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set chains       [llength $scan_inputs]
set apb_chain    [expr {$chains - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Scan data has budgets in shift mode alone. The flow times it at the core
# clock with a short budget, so that the chains get hold repair and their
# wires stay short.
if {$mode ne "func"} {
    set scan_budget 4000
    if {$mode eq "flow"} {
        set scan_budget 200
    }
    set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
    set_input_delay  {*}$core_outside -min 0            $core_scan_in
    set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
    set_output_delay {*}$core_outside -min 0            $core_scan_out
    set_input_delay  {*}$apb_outside  -max $scan_budget [get_ports "scan_in\[$apb_chain\]"]
    set_input_delay  {*}$apb_outside  -min 0            [get_ports "scan_in\[$apb_chain\]"]
    set_output_delay {*}$apb_outside  -max $scan_budget [get_ports "scan_out\[$apb_chain\]"]
    set_output_delay {*}$apb_outside  -min 0            [get_ports "scan_out\[$apb_chain\]"]
}

# The scan enable is held by case analysis in func and shift. The flow times
# it at the core clock, so that its buffer tree is built and shift paths get
# hold repair. It arrives at the clock edge, because a tree to every scan
# flop and partition pin takes most of the cycle.
if {$mode eq "flow"} {
    set_input_delay {*}$core_outside -max 0   [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0   [get_ports scan_en]
    # The tester changes scan_en with the shift clock stopped, so the flow
    # gives its tree two core cycles to the far partitions' pins
    set_multicycle_path -setup 2 -from [get_ports scan_en]
    set_multicycle_path -hold  1 -from [get_ports scan_en]
}

# The flow's own check wants a clock on every input, so there the resets
# take one as well; sign-off bounds them below instead. They take the bare
# clock edge, not the tree's mean arrival: the bound below ignores clock
# latency, and a reference pin would add the whole tree to their arrival.
if {$mode eq "flow"} {
    set_input_delay -clock clk  -max 0 [get_ports rst_n]
    set_input_delay -clock clk  -min 0 [get_ports rst_n]
    set_input_delay -clock pclk -max 0 [get_ports presetn]
    set_input_delay -clock pclk -min 0 [get_ports presetn]
}

# Ports that carry no data in a mode have no budget there: the scan ports in
# func, the stream and APB ports in shift. Their paths keep a bound at the
# shift budget instead of being left untimed.
if {$mode eq "func"} {
    set idle_inputs  [get_ports scan_in*]
    set idle_outputs [get_ports scan_out*]
} elseif {$mode eq "shift"} {
    set idle_inputs  [get_ports {tree_valid tree_last tree_data* doc_tvalid doc_tlast doc_tdata*
                                 score_tready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
    set idle_outputs [get_ports {tree_credit doc_tready score_tvalid score_tlast score_tdata*
                                 apb_prdata* apb_pready apb_pslverr}]
}
if {$mode ne "flow"} {
    set_max_delay 4000 -ignore_clock_latency -from $idle_inputs
    set_max_delay 4000 -ignore_clock_latency -to   $idle_outputs
    set_false_path -hold -from $idle_inputs
    set_false_path -hold -to   $idle_outputs
}

# ----------------------------------------------------------------------------
# Asynchronous inputs and crossings
# ----------------------------------------------------------------------------

# The resets enter through two-flop synchronisers; the bound keeps their
# first stage near the pin. In shift mode test_mode bypasses the
# synchronisers, so each pin reaches every register of its domain like a
# scan input, and it takes the shift budget of the idle inputs above.
if {$mode eq "shift"} {
    set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
} else {
    set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_n presetn}]
}
set_false_path -hold -from [get_ports {rst_n presetn}]

# test_mode needs no bound: every mode holds it by case analysis, so no
# path starts there
# Configuration and status copies are held stable by their handshakes, so
# only the transport delay between the two clocks is bounded
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
