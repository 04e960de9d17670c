# ----------------------------------------------------------------------------
# floorplan.tcl   Partition die, macro placement and pins
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc microns {value} {
    ord::dbu_to_microns $value
}

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Core side from the starting utilization, over cells and macros alike, but
# never below three banks stacked with their channels
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set side [expr {max($setting(min_side), sqrt($cell_area / $setting(utilization)))}]

set site_width 0.054
set row_height 0.27
set margin     $setting(core_margin)
set core_width  [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $tech(site)
source $tech(make_tracks)

set x_low  $margin
set x_high [expr {$margin + $core_width}]
set y_low  $margin
set y_high [expr {$margin + $core_height}]
set centre [expr {($x_low + $x_high) / 2}]

puts [format "floorplan: core %.2f x %.2f um from %.0f um2 of cells and macros" \
    $core_width $core_height $cell_area]

# ----------------------------------------------------------------------------
# Feature banks
# ----------------------------------------------------------------------------

set banks [macros_of fakeram_256x64]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 feature banks, found [llength $banks]"
}
set bank_width  16.72
set bank_height 42.0

# Three banks in a column on each side, pins facing the centre. The west
# column is mirrored so that its pin edge faces east.
set bank_gap [expr {($core_height - 3 * $bank_height) / 3}]
foreach row {0 1 2} {
    set y [expr {$y_low + $row * ($bank_height + $bank_gap)}]
    place_macro -macro_name [lindex $banks $row] \
        -location [list $x_low $y] -orientation MY
    place_macro -macro_name [lindex $banks [expr {7 - $row}]] \
        -location [list [expr {$x_high - $bank_width}] $y] -orientation R0
}

# The remaining pair faces across a pin lane at the middle of the outer edge
set lane $setting(bank_lane)
place_macro -macro_name [lindex $banks 3] \
    -location [list [expr {$centre - $lane / 2 - $bank_width}] $y_low] -orientation MY
place_macro -macro_name [lindex $banks 4] \
    -location [list [expr {$centre + $lane / 2}] $y_low] -orientation R0

# ----------------------------------------------------------------------------
# Node, leaf and score macros
# ----------------------------------------------------------------------------

# Both node macros take the node word of each beat, so they face each other
# across one lane, west of the tree pins
set nodes [macros_of fakeregfile_64x64]
set leaf  [macros_of fakeregfile_128x64]
set score [macros_of fakeregfile_32x46]
if {[llength $nodes] != 2 || [llength $leaf] != 1 || [llength $score] != 2} {
    error "floorplan: expected 2 node, 1 leaf and 2 score macros"
}

set top        [expr {$y_high - $setting(pin_strip)}]
set node_lane  $setting(node_lane)
set node_axis  [expr {$centre - 25.0}]
set leaf_axis  [expr {$centre + 25.0}]
set narrow     8.36
set node_height 28.0
set leaf_height 33.6
set score_width  6.08
set score_height 16.8

place_macro -macro_name [lindex $nodes 0] \
    -location [list [expr {$node_axis - $node_lane / 2 - $narrow}] [expr {$top - $node_height}]] \
    -orientation MY
place_macro -macro_name [lindex $nodes 1] \
    -location [list [expr {$node_axis + $node_lane / 2}] [expr {$top - $node_height}]] \
    -orientation R0

# The leaf macro faces the two score banks, which feed the accumulator in
# the lane between them, east of the tree pins and under the score pins
place_macro -macro_name $leaf \
    -location [list [expr {$leaf_axis - $node_lane / 2 - $narrow}] [expr {$top - $leaf_height}]] \
    -orientation MY
place_macro -macro_name [lindex $score 0] \
    -location [list [expr {$leaf_axis + $node_lane / 2}] [expr {$top - $score_height}]] \
    -orientation R0
place_macro -macro_name [lindex $score 1] \
    -location [list [expr {$leaf_axis + $node_lane / 2}] \
                   [expr {$top - 2 * $score_height - 2 * $setting(macro_halo)}]] \
    -orientation R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set track_offset 0.012
set track_pitch  0.048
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

# Spreads the ports evenly over one stretch of an edge, on the pin layer's
# tracks and in the order given
proc place_pin_row {names from to y} {
    global setting track_offset track_pitch placed
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * $track_pitch} {
        error "floorplan: [llength $names] pins do not fit between $from and $to"
    }
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $setting(pin_layer) -location [list $x $y] -force_to_die_boundary
        lappend placed $name
        incr index
    }
}

set node_word [lmap bit [lsort -integer [lmap name [ports_matching {tree_data*}] {
    regsub {.*\[(\d+)\]} $name {\1}}]] {expr {$bit < 64 ? "tree_data\[$bit\]" : [continue]}}]
set leaf_word [lmap bit [lsort -integer [lmap name [ports_matching {tree_data*}] {
    regsub {.*\[(\d+)\]} $name {\1}}]] {expr {$bit >= 64 ? "tree_data\[$bit\]" : [continue]}}]

# Inner edge, west to east: test, control and node word, clock at the
# centre, leaf word, then the score port above the score banks
set north $die_height
place_pin_row [ports_matching {scan_* test_mode}] \
    [expr {$centre - 46}] [expr {$centre - 38}] $north
place_pin_row [concat [ports_matching {rst_n ctl_* tree_valid tree_buffer tree_beat*}] $node_word] \
    [expr {$centre - 34}] [expr {$centre - 1}] $north
place_pin_row [ports_matching clk] [expr {$centre - 0.5}] [expr {$centre + 0.5}] $north
place_pin_row $leaf_word [expr {$centre + 1}] [expr {$centre + 22}] $north
place_pin_row [ports_matching {score_*}] [expr {$centre + 24}] [expr {$centre + 46}] $north

# Outer edge: the document bus on both sides of the facing bank pair
set documents [ports_matching {doc_*}]
set half [expr {[llength $documents] / 2}]
set pair_half [expr {$lane / 2 + $bank_width + $setting(macro_halo)}]
place_pin_row [lrange $documents 0 [expr {$half - 1}]] \
    [expr {$x_low + $bank_width + 3}] [expr {$centre - $pair_half}] 0
place_pin_row [lrange $documents $half end] \
    [expr {$centre + $pair_half}] [expr {$x_high - $bank_width - 3}] 0

foreach term [$block getBTerms] {
    if {[$term getName] ni $placed} {
        error "floorplan: port [$term getName] has no place on an edge"
    }
}
