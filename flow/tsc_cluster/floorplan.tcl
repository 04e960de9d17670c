# ----------------------------------------------------------------------------
# floorplan.tcl   Cluster outline, partition rows and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Every instance of the hardened partition, by its generate index
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tsc_partition"} {
        continue
    }
    if {![regexp {g_partition\\?\[(\d+)\\?\]\.u_partition$} [$inst getName] -> index]} {
        error "floorplan: partition instance [$inst getName] has no generate index"
    }
    dict set partitions $index $inst
}
set count $setting(partitions)
if {[dict size $partitions] != $count} {
    error "floorplan: expected $count partitions, found [dict size $partitions]"
}
set columns [expr {$count / 2}]

set master [[dict get $partitions 0] getMaster]
set partition_width  [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set channel    $setting(row_channel)
set gap        $setting(column_gap)
set west       $setting(west_strip)
set east       $setting(east_strip)
set die_width  [expr {$west + $columns * $partition_width + ($columns - 1) * $gap + $east}]
set die_height [expr {3 * $channel + 2 * $partition_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site      $tech(site)
source $tech(make_tracks)

puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Channel rows
# ----------------------------------------------------------------------------

# The three horizontal channels keep no rows between the strips. Rails there
# would need via stacks up to the M7 straps, and each stack closes the M4 and
# M6 tracks at its rail, which the east-west buses need. Cells of the
# channels stand in the column gaps and the strips instead. The outer
# channels keep short rows at the mouth of each gap, where a row bus ends in
# its column register and little wire passes: with the registers inside the
# gap, their bus and partition pins crossed the gap's short ends and
# overflowed its vertical tracks by 10% in global routing.
set row_bands [list \
    [list 0 $channel] \
    [list [expr {$channel + $partition_height}] [expr {2 * $channel + $partition_height}]] \
    [list [expr {$die_height - $channel}] $die_height]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set west_sites [expr {round($west / $site_width)}]
set east_sites [expr {round($east / $site_width)}]
set east_x     [ord::microns_to_dbu [expr {$die_width - $east}]]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set mouths {}
for {set column 1} {$column < $columns} {incr column} {
    set gap_x [expr {$west + $column * $partition_width + ($column - 1) * $gap}]
    set start [expr {int(($gap_x - $setting(mouth_margin)) / $site_width)}]
    set sites [expr {int(($gap + 2 * $setting(mouth_margin)) / $site_width)}]
    lappend mouths [list $column [expr {$start * $site_dbu}] $sites]
}

# Centre channel rows at each partition's output pins: two rows along
# either inner edge, clear of the partition's halo, under every group of
# output pins. They hold the buffers that take the partitions' weak outputs
# (320 ps of slew at 14 fF), and a placement blockage keeps other cells out
# of them until the buffers are placed.
set output_x {}
foreach term [$master getMTerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getSigType] eq "SIGNAL"} {
        set box [$term getBBox]
        lappend output_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set output_groups {}
set group {}
foreach x [lsort -real $output_x] {
    if {[llength $group] && $x - [lindex $group end] > $setting(pin_row_split)} {
        lappend output_groups $group
        set group {}
    }
    lappend group $x
}
lappend output_groups $group
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set pin_band   [expr {($setting(pin_rows) + 0.5) * $row_height}]
set south_edge [expr {$channel + $partition_height + $setting(macro_halo)}]
set north_edge [expr {2 * $channel + $partition_height - $setting(macro_halo)}]
set pin_band_south [list $south_edge [expr {$south_edge + $pin_band}]]
set pin_band_north [list [expr {$north_edge - $pin_band}] $north_edge]
set pin_segments {}
for {set column 0} {$column < $columns} {incr column} {
    set origin [expr {$west + $column * ($partition_width + $gap)}]
    foreach group $output_groups {
        set low    [expr {[lindex $group 0] - $setting(pin_row_margin)}]
        set high   [expr {[lindex $group end] + $setting(pin_row_margin)}]
        set extra  [expr {max(0.0, $setting(pin_row_length) - ($high - $low)) / 2}]
        set start  [expr {int(($origin + $low - $extra) / $site_width)}]
        set sites  [expr {int(($high - $low + 2 * $extra) / $site_width)}]
        lappend pin_segments [list $start $sites]
    }
}

set pin_rows 0
set cut_rows 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set middle [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set inside ""
    foreach band $row_bands kind {outer centre outer} {
        if {$middle > [lindex $band 0] && $middle < [lindex $band 1]} {
            set inside $kind
        }
    }
    if {$inside eq ""} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site 0 $y $orient HORIZONTAL $west_sites $spacing
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    if {$inside eq "outer"} {
        foreach mouth $mouths {
            lassign $mouth column x sites
            odb::dbRow_create $block ${name}_gap$column $site $x $y $orient HORIZONTAL $sites $spacing
        }
    }
    set low  [ord::dbu_to_microns $y]
    set high [expr {$low + $row_height}]
    if {$inside eq "centre" &&
        (($low >= [lindex $pin_band_south 0] && $high <= [lindex $pin_band_south 1]) ||
         ($low >= [lindex $pin_band_north 0] && $high <= [lindex $pin_band_north 1]))} {
        set segment 0
        foreach pins $pin_segments {
            lassign $pins start sites
            set x [expr {$start * $site_dbu}]
            odb::dbRow_create $block ${name}_pins$segment $site $x $y $orient HORIZONTAL $sites $spacing
            odb::dbBlockage_create $block $x $y [expr {$x + $sites * $site_dbu}] \
                [expr {$y + [ord::microns_to_dbu $row_height]}]
            incr segment
        }
        incr pin_rows
    }
    incr cut_rows
}
puts "floorplan: $cut_rows channel rows kept to the strips and the outer gap mouths, $pin_rows with output pin segments"

# ----------------------------------------------------------------------------
# Partition rows
# ----------------------------------------------------------------------------

# South row upright, north row mirrored about the x axis, so that both
# inner edges face the centre channel
set south_y [expr {$channel}]
set north_y [expr {2 * $channel + $partition_height}]
set centre_low  [expr {$south_y + $partition_height}]
set centre_high $north_y

for {set index 0} {$index < $count} {incr index} {
    set column [expr {$index % $columns}]
    set x [expr {$west + $column * ($partition_width + $gap)}]
    if {$index < $columns} {
        set y $south_y
        set orient R0
    } else {
        set y $north_y
        set orient MX
    }
    set inst [dict get $partitions $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "floorplan: partition %d at (%.3f, %.3f) %s" $index \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orient]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set placed {}

proc ports_matching {patterns} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    lsort -dictionary $found
}

# Spreads ports evenly along one stretch of an edge, in the order given
proc place_pin_line {names layer edge from to} {
    global placed die_width die_height
    set step [expr {($to - $from) / max(1, [llength $names])}]
    if {$step < 0.1} {
        error "floorplan: [llength $names] pins do not fit between $from and $to"
    }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed $name
        incr index
    }
}

set side $setting(pin_layer_side)
set end  $setting(pin_layer_end)

# Southwest corner: clocks, resets and the APB port next to its registers
place_pin_line [concat [ports_matching {clk pclk rst_n presetn}] [ports_matching apb_*]] \
    $side west 1.0 [expr {$channel + 18.0}]

# Test controls and the cluster's own chains just above
set own_chains {}
for {set chain [expr {2 * $count}]} {$chain < 2 * $count + 4} {incr chain} {
    lappend own_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_line [concat [ports_matching {scan_en test_mode}] $own_chains] \
    $side west [expr {$channel + 19.0}] [expr {$channel + 25.0}]

# West edge: documents below the centre channel, which feed both row buses,
# and the tree link across from the channel head
place_pin_line [ports_matching doc_*] $side west [expr {$channel + 26.0}] [expr {$centre_low - 4.0}]
place_pin_line [ports_matching tree_*] $side west [expr {$centre_low - 2.0}] [expr {$centre_high + 60.0}]

# East edge: the score stream, centred on the channel where the merge ends
set middle [expr {($centre_low + $centre_high) / 2}]
place_pin_line [ports_matching score_*] $side east [expr {$middle - 30.0}] [expr {$middle + 30.0}]

# Partition chains on the outer edge beside their partition, since the
# shift clock leaves them time to cross it on M7
for {set index 0} {$index < $count} {incr index} {
    set inst  [dict get $partitions $index]
    set box   [[$inst findITerm "scan_in\[0\]"] getBBox]
    set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set edge  [expr {$index < $columns ? "south" : "north"}]
    set names [list "scan_in\[[expr {2 * $index}]\]" "scan_in\[[expr {2 * $index + 1}]\]" \
                    "scan_out\[[expr {2 * $index}]\]" "scan_out\[[expr {2 * $index + 1}]\]"]
    place_pin_line $names $end $edge [expr {$x - 2.0}] [expr {$x + 2.0}]
}

foreach term [$block getBTerms] {
    if {[$term getName] ni $placed} {
        error "floorplan: port [$term getName] has no place on an edge"
    }
}
