# ----------------------------------------------------------------------------
# reset_synchroniser.tcl   Core reset synchroniser fixed in the middle gap
# ----------------------------------------------------------------------------

# The synchronised core reset gates the stream handshake outputs at both
# ends of the die (score_tvalid at the east edge, tree_credit and doc_tready
# at the west edge). Placed by the reset pin in the southwest corner, it
# missed score_tvalid's budget by 200 ps once the clock was balanced, so
# its cells stand fixed in the middle column gap, a little below the centre
# channel, and the pin's 900 ps bound covers the way there.
set block [ord::get_db_block]
set reset_cells {}
foreach inst [$block getInsts] {
    if {[string match $setting(reset_cells) [$inst getName]]} {
        lappend reset_cells $inst
    }
}
if {![llength $reset_cells]} {
    error "place: no cell matches $setting(reset_cells)"
}
set west_column [expr {$setting(partitions) / 4 - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsc_partition" &&
        [regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index == $west_column} {
        set reset_x [expr {[[$inst getBBox] xMax] + [ord::microns_to_dbu $setting(column_gap)] / 2}]
        set reset_y [expr {[[$inst getBBox] yMax] - [ord::microns_to_dbu $setting(reset_drop)]}]
    }
}
set reset_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $reset_x && [$box xMax] > $reset_x && [$box yMin] <= $reset_y && [$box yMax] > $reset_y} {
        set reset_row $row
    }
}
if {$reset_row eq ""} {
    error "place: no row in the middle gap for the reset synchroniser"
}
set row_box [$reset_row getBBox]
set site    [[$reset_row getSite] getWidth]
set x [expr {[$row_box xMin] + (([$row_box xMax] - [$row_box xMin]) / 2 - [ord::microns_to_dbu 2.0]) / $site * $site}]
foreach inst $reset_cells {
    $inst setOrient [$reset_row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts "place: [llength $reset_cells] reset synchroniser cells fixed in the middle gap"
