# ----------------------------------------------------------------------------
# grid.tcl   Cluster power grid, M7 straps to M9 pins
# ----------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance $setting(m8_resistance)
set_layer_rc -layer M9 -resistance $setting(m9_resistance)

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the cluster's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $setting(rail_width) -pitch $setting(rail_pitch) \
    -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $setting(rail_width) -pitch $setting(rail_pitch) \
    -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $setting(m7_width) -spacing $setting(m7_spacing) \
    -pitch $setting(m7_pitch) -offset [expr {$setting(m7_pitch) / 4}]

# Gap straps: one more M7 pair at the middle of every column gap and of both
# strips, at the column pitch. The regular pitch leaves a gap's rails one
# strap of each supply, at opposite ends, and its mouth at the centre
# channel, where the trunk's large buffers sit, dropped 3.4%.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tsc_partition"} {
        lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]]
    }
}
set columns      [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set gap_middle   [expr {[lindex $columns 0] - $setting(column_gap) / 2}]
set pair_half    [expr {($setting(m7_width) + $setting(m7_spacing)) / 2}]
add_pdn_stripe -grid core -layer M7 -width $setting(m7_width) -spacing $setting(m7_spacing) \
    -pitch $column_pitch -offset [expr {$gap_middle - $pair_half}]

# M8 and M9 carry no signal, so both stand in pairs every 10.8 um, as wide
# as the rules allow: M8 at its 2.0 um maximum, M9 at 2.2 um, since each M9
# pair keeps its straps 3.2 um apart on the bump lines. With 1.6 um straps
# and M9 pairs every 21.6 um, the partitions' pins dropped 2.26% at 1.20 GHz.
add_pdn_stripe -grid core -layer M8 -width $setting(m8_width) -spacing $setting(m8_spacing) \
    -pitch $setting(m8_pitch) -offset $setting(m8_offset)
add_pdn_stripe -grid core -layer M9 -width $setting(m9_width) -spacing $setting(m9_spacing) \
    -pitch $setting(m9_pitch) -offset $setting(m9_offset) -extend_to_boundary

# The rails stand only in the strips and column gaps, so these stacks close
# no channel track. V6 and V8 need the wider cut pitch of the rule deck.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $setting(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $setting(m8_m9_cut_pitch)

# ----------------------------------------------------------------------------
# Partition grids
# ----------------------------------------------------------------------------

# The partitions block M1 to M6, so the core's M7 straps run on over them
# and pick up their M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tsc_partition \
    -orient {R0 MX} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $setting(m6_m7_cut_pitch)
