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

# Each macro gets a ring on M3 and M4 in its halo. The ring stays below the
# core straps on purpose: the grid generator cuts core straps around any
# macro-grid shape on their own layers, and an M5 or M6 ring was left cut
# off. The core's M5 straps run on over the macros, which block M1 to M4
# only, and land on the ring and on the macros' M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
add_pdn_ring -grid macros -layers {M4 M3} \
    -widths $setting(ring_widths) -spacings $setting(ring_spacing) \
    -core_offsets $setting(ring_offset)
add_pdn_connect -grid macros -layers {M3 M4}
add_pdn_connect -grid macros -layers {M4 M5}
