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
set setting(pin_layer_side)   M4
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
set setting(m8_width)         1.6
set setting(m8_spacing)       1.6
set setting(m8_pitch)         21.6
set setting(m9_width)         1.6
set setting(m9_spacing)       1.6
set setting(m9_pitch)         21.6
set setting(m6_m7_cut_pitch)  0.078
set setting(m8_m9_cut_pitch)  0.114
set setting(m8_resistance)    8.4e-3
set setting(m9_resistance)    8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set setting(place_density)    0.60
set setting(setup_margin)     10
set setting(scan_chains)      4

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set setting(signal_layers)    M2-M7
set setting(clock_layers)     M4-M7
