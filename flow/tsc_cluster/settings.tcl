# ----------------------------------------------------------------------------
# settings.tcl   Cluster layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Channels are whole rows and columns are whole multiples of 0.432 um (the
# M5 track pitch times the site width over their common factor), so every
# partition lands with its M5 pins on the cluster's M5 tracks
set setting(partitions)       8
set setting(row_channel)      11.88
set setting(column_gap)       11.664
set setting(west_strip)       24.192
set setting(east_strip)       12.096
set setting(macro_halo)       1.0
set setting(mouth_margin)     30.0
set setting(pin_layer_side)   M4
set setting(pin_rows)         2
set setting(pin_row_split)    10.0
set setting(pin_row_margin)   2.0
set setting(pin_row_length)   16.0
set setting(pin_layer_end)    M5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set setting(tap_distance)     25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set setting(rail_width)       0.018
set setting(rail_pitch)       0.54
set setting(m7_width)         0.544
set setting(m7_spacing)       0.544
set setting(m7_pitch)         10.8
set setting(gap_pair_margin)  1.2
set setting(partition_m7_intervals) 12
set setting(m8_width)         2.0
set setting(m8_spacing)       1.0
set setting(m8_pitch)         10.8
set setting(m8_offset)        5.4
set setting(m9_width)         2.2
set setting(m9_spacing)       1.0
set setting(m9_pitch)         10.8
set setting(m9_offset)        5.4
set setting(m6_m7_cut_pitch)  0.078
set setting(m8_m9_cut_pitch)  0.114
set setting(m8_resistance)    8.4e-3
set setting(m9_resistance)    8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set setting(place_density)    0.60
set setting(bank_reach)       40.0
set setting(signal_rc_layers) {M4 M5}
set setting(setup_margin)     10
set setting(scan_chains)      4
set setting(scan_clock_chains) {clk 3 pclk 1}
set setting(scan_first_port)  [expr {2 * $setting(partitions)}]
set setting(spare_groups)   80
set setting(reset_cells)      u_core_reset.*
set setting(reset_drop)       10.0
set setting(reset_port)       rst_n
set setting(reset_buffer)     BUFx12f_ASAP7_75t_L
set setting(test_mode_buffer) BUFx12f_ASAP7_75t_L
set setting(port_buffer)      BUFx4_ASAP7_75t_L
set setting(buffer_cells)     {BUF* HB*}

# Partition outputs: a buffer on the centre channel's pin rows takes each
# pin's load
set setting(output_buffer)    BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Trunk of large buffers on M6 and M7: the root at the clock pin, a
# repeater at most every 160 um up the west strip, and one in each gap along
# the channel. The trunk and column nets keep six times the spacing to
# their neighbours, since coupling to the channel buses doubled their
# capacitance. Width is left alone: the kit's extraction rules price every
# width of a layer alike. The trunk's cells are SLVT, 16% faster than LVT,
# since the 700 um to the last column take most of the insertion budget.
set setting(trunk_buffer)           BUFx24_ASAP7_75t_SL
set setting(column_buffer)          BUFx24_ASAP7_75t_SL
set setting(tap_buffer)             BUFx16f_ASAP7_75t_SL
set setting(trunk_step)             160.0
set setting(trunk_gap_drop)         1.5
set setting(tap_drop)               4.0
set setting(trunk_layers)           M6-M7
set setting(trunk_ndr_layers)       M6:M7
set setting(trunk_spacing)          *6
set setting(trunk_rc_layer)         M6

# Leaf trees below the taps
set setting(clock_rc_layer)         M5
set setting(clock_root_buffer)      BUFx16f_ASAP7_75t_L
set setting(clock_buffers)          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setting(clock_cluster_size)     24
set setting(clock_cluster_diameter) 30
set setting(clock_max_skew)         30

# Latency inside the partition, clock pin to registers, where its view
# carries none (views from the placed partition, with an ideal clock), and
# the slew at its clock pin at which the view's table is read
set setting(partition_latency,slow) 180
set setting(partition_latency,fast) 100
set setting(partition_clock_slew)   30

# Branch balance: buffers of about 26 ps each at the slow corner pad every
# branch up to the latest one
set setting(pad_buffer)             BUFx4_ASAP7_75t_L
set setting(pad_delay)              26
set setting(pad_rounds)             6

# Repair after the tree
set setting(hold_margin)            15

# Routed balance and repair on extracted wires: pad buffers and hold
# buffers of about 12 ps at the fast corner
set setting(routed_rounds)          2
set setting(routed_pad_delay)       25
set setting(hold_buffer)            BUFx2_ASAP7_75t_L
set setting(hold_buffer_delay)      12
set setting(routed_hold_margin)     12
set setting(routed_setup_guard)     30
set setting(routed_setup_margin)    5
set setting(shift_rounds)           3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set setting(signal_layers)         M2-M7
set setting(clock_layers)          M4-M7
set setting(route_adjustment)      0.2
set setting(route_iterations)      50
set setting(route_top_layer)       M7
set setting(route_end_iteration)   64

# ----------------------------------------------------------------------------
# Generic stages
# ----------------------------------------------------------------------------

# Loading, wire prices and reports of the cluster
set setting(hook,procedures)       {source flow/tsc_cluster/load.tcl}
set setting(hook,wire_rc)          cluster_wire_rc
set setting(hook,load_corners)     load_cluster
set setting(hook,timing_summary)   report_cluster_timing

# Global and legal placement
set setting(hook,global_placement) {source flow/tsc_cluster/banks.tcl; source flow/tsc_cluster/reset_synchroniser.tcl}
set setting(hook,global_repair)    {source flow/tsc_cluster/place_global.tcl}
set setting(hook,port_buffers)     {source flow/tsc_cluster/place_detail.tcl}

# Global route. The placement stage's channel report is congestion.rpt, so
# this stage's reports take names of their own.
set setting(congestion_report)     route_congestion
set setting(route_timing_report)   global_route
set setting(hook,route_usage)      {source flow/tsc_cluster/route_channels.tcl}
set setting(hook,route_checks)     check_cluster_constraints

# No area or clock arrival report at global route, since the cluster's
# clock report (report_cluster_clock) comes from the tree and final stages
set setting(hook,route_reports)    {}

# Slew and load were repaired with the tree. A second repair_design at
# global route buffered 6,000 nets into and over the partitions for sharper
# edges, which no limit asks for, and its 7,800 buffers in the gaps
# overflowed the incremental route. Hold is left to the tree stage and to
# the final stage's extracted wires: the global routes price the trunk's
# hops at up to twice their extracted delay, and a hold repair there put
# 300 ps of delay cells on score_tready's paths, which then missed setup by
# 220 ps.
set setting(route_design_repair)   0
set setting(route_hold_repair)     0

# The supply grid is not checked again once routed
set setting(hook,routed_checks)    {}
