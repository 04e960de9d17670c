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

# Gap straps: one more M7 pair at the east end of the rows of every column
# gap, and in both strips, at the column pitch. The regular pitch puts one
# pair in the west half of every gap of this floorplan. A pair at the middle
# of the gap met it and was left out in two of the three gaps, where the
# cells at the second gap's mouth hung on 7 um of rail from their one VSS
# strap and dropped 2.6% at 1.20 GHz.
set columns {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tsc_partition"} {
        lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]]
    }
}
set columns      [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set pair_width   [expr {2 * $setting(m7_width) + $setting(m7_spacing)}]
set gap_pair     [expr {[lindex $columns 0] - $setting(gap_pair_margin) - $pair_width + $setting(m7_width) / 2}]
add_pdn_stripe -grid core -layer M7 -width $setting(m7_width) -spacing $setting(m7_spacing) \
    -pitch $column_pitch -offset $gap_pair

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

# The partitions block M1 to M6, so M7 pairs of their own run over them and
# pick up their M6 supply pins, beside the core's straps that clear them.
# There is a pair at either edge and one on the centre line, the rest evenly
# between, so that every copy is fed alike. Sign-off takes a partition's current in
# at the ends and the middle of each M6 pin (a point for each rectangle of
# its abstract), which the core's regular straps left up to 6 um of M6
# away: 5 mV of the partitions' 12 mV at 1.20 GHz.
set partition_width [ord::dbu_to_microns [[[ord::get_db] findMaster tsc_partition] getWidth]]
set partition_pitch [expr {($partition_width - $pair_width) / $setting(partition_m7_intervals)}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells tsc_partition \
    -orient {R0 MX} -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width $setting(m7_width) -spacing $setting(m7_spacing) \
    -pitch $partition_pitch -offset [expr {$setting(m7_width) / 2}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $setting(m6_m7_cut_pitch)
add_pdn_connect -grid partitions -layers {M7 M8}
