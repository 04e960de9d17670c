# ----------------------------------------------------------------------------
# place_detail.tcl   Cluster partition output buffers on the pin rows
# ----------------------------------------------------------------------------

# Every partition output drives one buffer on the pin rows of the centre
# channel beside it, and nothing else. The outputs are weak (320 ps of slew
# at 14 fF), and the score merge that they feed stood up to 150 um away.
# The buffers of each pin group alternate between its two rows, each at
# the site nearest its pin, and stay fixed there; the legalizer had pushed
# half of them into the gaps. The blockages that kept the rows free go
# first. The buffer and its input net are kept out of the repairs.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set pin_rows {}
foreach row [$block getRows] {
    if {[string match *_pins* [$row getName]]} {
        lappend pin_rows $row
    }
}
set buffer_master [[ord::get_db] findMaster $setting(output_buffer)]
set buffer_width  [$buffer_master getWidth]
set band [ord::microns_to_dbu [expr {$setting(macro_halo) + 1.0}]]

# Row of a pin group nearest the partition edge first
proc pin_group_rows {inst x} {
    global pin_rows band
    set box [$inst getBBox]
    set found {}
    foreach row $pin_rows {
        set row_box [$row getBBox]
        if {$x < [$row_box xMin] || $x > [$row_box xMax]} {
            continue
        }
        set distance [expr {[$inst getOrient] eq "R0" ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
        if {$distance >= 0 && $distance <= $band} {
            lappend found [list $distance $row]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Outputs in order along each partition's edge
set outputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tsc_partition"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set inst    [sta::sta_to_db_inst [get_property $pin instance]]
    set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    lappend outputs [list [$inst getName] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $pin $net]
}
set outputs [lsort -dictionary -index 0 [lsort -integer -index 1 $outputs]]

set tap_width [[[ord::get_db] findMaster $tech(tap_cell)] getWidth]
set output_count 0
set next_free [dict create]
foreach output $outputs {
    lassign $output name x pin net
    set inst [$block findInst $name]
    set rows [pin_group_rows $inst $x]
    if {[llength $rows] != 2} {
        error "place: [get_full_name $pin] has [llength $rows] pin rows beside it"
    }
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $setting(output_buffer) -net $net \
        -buffer_name partition_output -net_name partition_output_net]]
    set row     [lindex $rows [expr {$output_count % 2}]]
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set first   [expr {[$row_box xMin] + $tap_width}]
    if {[dict exists $next_free [$row getName]]} {
        set first [dict get $next_free [$row getName]]
    }
    set left [expr {max($first, [$row_box xMin] + (($x - $buffer_width / 2 - [$row_box xMin]) / $site) * $site)}]
    if {$left + $buffer_width + $tap_width > [$row_box xMax]} {
        error "place: the pin row [$row getName] is full"
    }
    dict set next_free [$row getName] [expr {$left + $buffer_width}]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [$row_box yMin]
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
    set_dont_touch [get_nets -of_objects $pin]
    incr output_count
}
puts "place: $output_count partition outputs buffered"
