# ----------------------------------------------------------------------------
# banks.tcl   Channel register banks drawn beside their partitions
# ----------------------------------------------------------------------------

# Each column's register banks stand in the column gap beside the pins they
# serve: the tree broadcast and the document row banks west of the column,
# where the partitions' tree and document pins are, and the score request,
# merge and credit stages east of it, under the score pins. Left free, the
# placer spread a column's 128 tree registers over 150 to 280 um, and the
# channel hop from the head missed setup by 1.26 ns at placement. A fence
# would also bar every other cell from the gaps (the legaliser then failed
# on 693 cells), so after global placement each register outside its box is
# moved to the nearest point inside, and the legaliser spreads them there.
set block    [ord::get_db_block]
set die      [$block getDieArea]
set die_xmax [$die xMax]
set die_ymax [$die yMax]

set column_box [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsc_partition" &&
        [regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index] && $index < $setting(partitions) / 2} {
        dict set column_box $index [$inst getBBox]
    }
}
set columns [dict size $column_box]
set gap     [ord::microns_to_dbu $setting(column_gap)]
set reach   [ord::microns_to_dbu $setting(bank_reach)]
set channel [ord::microns_to_dbu $setting(row_channel)]
set west    [ord::microns_to_dbu $setting(west_strip)]
set east    [ord::microns_to_dbu $setting(east_strip)]

# x range of the gap west or east of a column, the strips at the ends
proc side_range {column side} {
    global column_box columns gap west east die_xmax
    set box [dict get $column_box $column]
    if {$side eq "west"} {
        if {$column == 0} {
            return [list [expr {$west - $gap}] [$box xMin]]
        }
        return [list [expr {[$box xMin] - $gap}] [$box xMin]]
    }
    if {$column == $columns - 1} {
        return [list [$box xMax] [expr {[$box xMax] + $east}]]
    }
    return [list [$box xMax] [expr {[$box xMax] + $gap}]]
}

# y range around the centre channel or along an outer channel
proc band_range {band} {
    global column_box channel reach die_ymax
    set box [dict get $column_box 0]
    switch $band {
        centre { return [list [expr {[$box yMax] - $reach}] [expr {[$box yMax] + $channel + $reach}]] }
        south  { return [list 0 [expr {$channel + $reach}]] }
        north  { return [list [expr {$die_ymax - $channel - $reach}] $die_ymax] }
    }
}

# Column, side and band of a register by its name, or nothing
proc bank_of {name} {
    set plain [string map {\\ ""} $name]
    if {[regexp {^u_broadcast\.g_column\[(\d+)\]\.} $plain -> column] ||
        [regexp {^g_column_reset\[(\d+)\]\.} $plain -> column]} {
        return [list $column west centre]
    }
    if {[string match u_west_reset.* $plain]} {
        return [list 0 west centre]
    }
    if {[string match u_east_reset.* $plain]} {
        return [list [expr {$::columns - 1}] east centre]
    }
    if {[regexp {^u_doc_path\.g_row\[(\d)\]\.(\w+)\[(\d+)\]} $plain -> row register bit]} {
        set width [dict get {data_q 256 beat_q 9 target_q 2 here_q 1 onward_q 1} $register]
        return [list [expr {$bit / $width}] west [expr {$row == 0 ? "south" : "north"}]]
    }
    if {[regexp {^u_score_path\.(merge_data_q|column_address_q|column_partition_q|column_valid_q|merge_valid_q)\[(\d+)\]} \
            $plain -> register bit]} {
        set width [dict get {merge_data_q 64 column_address_q 5 column_partition_q 3 column_valid_q 1
                             merge_valid_q 1} $register]
        return [list [expr {$bit / $width}] east centre]
    }
    # The credit chain runs west from the stream master one column a
    # stage, so its first stage stands in the last column's west gap and
    # its last in the west strip beside the request issue
    if {[regexp {^u_score_path\.credit_q\[(\d+)\]} $plain -> stage]} {
        return [list [expr {$::columns - 1 - $stage}] west centre]
    }
    if {[regexp {^u_score_path\.g_request\[(\d+)\]\.} $plain -> column]} {
        return [list $column east centre]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set margin [ord::microns_to_dbu 1.5]
set counts [dict create]
foreach inst [$block getInsts] {
    set home [bank_of [$inst getName]]
    if {![llength $home]} {
        continue
    }
    lassign $home column side band
    lassign [side_range $column $side] x_low x_high
    lassign [band_range $band] y_low y_high
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x_new [expr {min(max($x, $x_low + $margin), $x_high - $margin - $width)}]
    set y_new [expr {min(max($y, $y_low), $y_high - $height)}]
    set key "bank_[join $home _]"
    if {![dict exists $counts $key]} {
        dict set counts $key [list 0 0 [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
            [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
    }
    lassign [dict get $counts $key] total moved
    incr total
    if {$x_new != $x || $y_new != $y} {
        $inst setLocation $x_new $y_new
        incr moved
    }
    dict set counts $key [lreplace [dict get $counts $key] 0 1 $total $moved]
}
dict for {key figures} $counts {
    lassign $figures total moved x_low x_high y_low y_high
    puts [format "banks: %-20s %4d registers, %4d drawn into x %.1f to %.1f, y %.1f to %.1f um" \
        $key $total $moved $x_low $x_high $y_low $y_high]
}
