# ----------------------------------------------------------------------------
# settings.tcl   Partition layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set setting(die_side)         127.44
set setting(core_margin)      1.08
set setting(macro_halo)       1.5
set setting(bank_lane)        12.0
set setting(node_lane)        10.0
set setting(pin_layer)        M5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set setting(tap_distance)     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set setting(rail_width)       0.018
set setting(rail_pitch)       0.54
set setting(m5_width)         0.12
set setting(m5_spacing)       0.072
set setting(m5_pitch)         2.7
set setting(macro_m5_pitch)   1.08
set setting(macro_m5_offset)  0.3
set setting(m6_width)         0.288
set setting(m6_spacing)       0.096
set setting(m6_pitch)         2.7
set setting(ring_widths)      {0.12 0.09}
set setting(ring_spacing)     0.072
set setting(ring_offset)      0.3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set setting(place_density)    0.60
set setting(setup_margin)     20
set setting(slew_margin)      20
set setting(cap_margin)       10
set setting(scan_chains)      2
set setting(scan_clock_chains) {clk 2}
set setting(scan_first_port)  0
set setting(spare_groups)   32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set setting(clock_rc_layer)         M5
set setting(clock_root_buffer)      BUFx12f_ASAP7_75t_L
set setting(clock_buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setting(clock_cluster_size)     24
set setting(clock_cluster_diameter) 30
set setting(clock_max_skew)         40
set setting(hold_margin)            15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set setting(signal_layers)    M2-M6
set setting(clock_layers)     M4-M6
set setting(route_adjustment) 0.2
set setting(route_iterations) 50
set setting(route_end_iteration) 64

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------

set setting(eco_setup_margin) 10
set setting(eco_hold_margin)  5

# ----------------------------------------------------------------------------
# Generic stages
# ----------------------------------------------------------------------------

set setting(congestion_report)   congestion
set setting(route_timing_report) global
set setting(route_design_repair) 1
set setting(route_hold_repair)   1
