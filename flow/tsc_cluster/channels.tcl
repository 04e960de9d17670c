# ----------------------------------------------------------------------------
# channels.tcl   Track usage of the three channels from route guides
# ----------------------------------------------------------------------------

# Nets whose guides cross a vertical cut through a channel, counted by layer
# at the middle of every column and every gap. A net takes one track of its
# layer at the cut.
set block  [ord::get_db_block]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set width  [ord::dbu_to_microns [[$block getDieArea] dx]]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsc_partition"} {
        lappend partitions $inst
    }
}
set south_base $height
set south_top  0
set north_base $height
set north_top  0
set cuts {}
foreach inst $partitions {
    set box [$inst getBBox]
    set low  [ord::dbu_to_microns [$box yMin]]
    set high [ord::dbu_to_microns [$box yMax]]
    if {$low < $height / 2} {
        set south_base [expr {min($south_base, $low)}]
        set south_top  [expr {max($south_top, $high)}]
    } else {
        set north_base [expr {min($north_base, $low)}]
        set north_top  [expr {max($north_top, $high)}]
    }
    lappend cuts [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend cuts [ord::dbu_to_microns [expr {[$box xMax] + [ord::microns_to_dbu $setting(column_gap)] / 2}]]
}
set cuts [lsort -real -unique [lmap x $cuts {expr {$x < $width ? $x : [continue]}}]]

proc channel_usage {low high cut} {
    set block [ord::get_db_block]
    set cut_dbu  [ord::microns_to_dbu $cut]
    set low_dbu  [ord::microns_to_dbu $low]
    set high_dbu [ord::microns_to_dbu $high]
    set usage [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set layers {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $cut_dbu && [$box xMax] > $cut_dbu &&
                [$box yMax] > $low_dbu && [$box yMin] < $high_dbu &&
                [$box dx] > [$box dy]} {
                set layer [[$guide getLayer] getName]
                if {$layer ni $layers} {
                    lappend layers $layer
                }
            }
        }
        foreach layer $layers {
            dict incr usage $layer
        }
    }
    return $usage
}

# Horizontal tracks of each routing layer across a band
proc channel_tracks {low high} {
    set tracks [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
            continue
        }
        set pitch [ord::dbu_to_microns [$layer getPitch]]
        dict set tracks [$layer getName] [expr {int(($high - $low) / $pitch)}]
    }
    return $tracks
}

set channels [list \
    south  0            $south_base \
    centre $south_top   $north_base \
    north  $north_top   $height]

set report [open $channel_report w]
foreach {name low high} $channels {
    set tracks [channel_tracks $low $high]
    set capacity [expr {[dict get $tracks M4] + [dict get $tracks M6]}]
    puts $report [format "%s channel, y %.2f to %.2f um, M4 %d and M6 %d tracks" \
        $name $low $high [dict get $tracks M4] [dict get $tracks M6]]
    puts $report [format "  %10s %6s %6s %6s %6s %6s %10s" cut_um M2 M4 M6 other M4+M6 of_tracks]
    set worst 0
    foreach cut $cuts {
        set usage [channel_usage $low $high $cut]
        set other 0
        dict for {layer count} $usage {
            if {$layer ni {M2 M4 M6}} {
                incr other $count
            }
        }
        set m2 [expr {[dict exists $usage M2] ? [dict get $usage M2] : 0}]
        set m4 [expr {[dict exists $usage M4] ? [dict get $usage M4] : 0}]
        set m6 [expr {[dict exists $usage M6] ? [dict get $usage M6] : 0}]
        set both [expr {$m4 + $m6}]
        set worst [expr {max($worst, $both)}]
        puts $report [format "  %10.2f %6d %6d %6d %6d %6d %10d" $cut $m2 $m4 $m6 $other $both $capacity]
    }
    puts $report [format "  worst M4+M6 %d of %d tracks (%.0f%%)" $worst $capacity \
        [expr {100.0 * $worst / $capacity}]]
    puts $report ""
}
close $report

set handle [open $channel_report]
puts [read $handle]
close $handle
