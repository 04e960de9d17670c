# ----------------------------------------------------------------------------
# grid.tcl   Partition power grid, rails to M6 pins
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, which the cluster joins
# from its M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $setting(rail_width) -pitch $setting(rail_pitch) \
    -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $setting(rail_width) -pitch $setting(rail_pitch) \
    -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $setting(m5_width) -spacing $setting(m5_spacing) \
    -pitch $setting(m5_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $setting(m6_width) -spacing $setting(m6_spacing) \
    -pitch $setting(m6_pitch) -offset 0.513 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro gets a ring on M3 and M4 in its halo, and M5 straps of its own
# at a fine pitch over its M4 supply pins. Each via cut between M4 and M6
# is about 12 ohm, and with the core pitch a small regfile hung on a few of
# them: its 2 mW dropped 17 mV. The grid generator cuts the core's M5 straps
# around the macro grid, whose straps take their place over the macro and
# join the core's M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_ring -grid macros -layers {M4 M3} \
    -widths $setting(ring_widths) -spacings $setting(ring_spacing) \
    -core_offsets $setting(ring_offset)
add_pdn_stripe -grid macros -layer M5 -width $setting(m5_width) -spacing $setting(m5_spacing) \
    -pitch $setting(macro_m5_pitch) -offset $setting(macro_m5_offset)
add_pdn_connect -grid macros -layers {M3 M4}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
