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

# The die is fixed, so that a change of the cell area moves no partition in
# the cluster; the starting utilization that it gives is reported here and
# held by the utilization check
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set margin   $setting(core_margin)
set die_side $setting(die_side)
set side     [expr {$die_side - 2 * $margin}]

set core_width  $side
set core_height $side
set die_width   $die_side
set die_height  $die_side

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

puts [format "floorplan: core %.2f x %.2f um from %.0f um2 of cells and macros, %.1f%%" \
    $core_width $core_height $cell_area [expr {100 * $cell_area / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Feature banks
# ----------------------------------------------------------------------------

set banks [macros_of fakeram_256x64]
if {[llength $banks] != 8} {
    error "floorplan: expected 8 feature banks, found [llength $banks]"
}
set bank_width  16.72
set bank_height 42.0
set halo        $setting(macro_halo)
set lane        $setting(bank_lane)

# Macros stand on row edges, or placement moves them into a halo
proc row_above {y} {
    global y_low
    expr {$y_low + ceil(($y - $y_low) / 0.27 - 1e-6) * 0.27}
}

# Two banks in a column on each side, pins facing the centre; the west
# column is mirrored so that its pin edge faces east
set upper [row_above [expr {$y_low + $bank_height + $halo}]]
place_macro -macro_name [lindex $banks 0] -location [list $x_low $y_low] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $x_low $upper] -orientation MY
place_macro -macro_name [lindex $banks 4] \
    -location [list [expr {$x_high - $bank_width}] $upper] -orientation R0
place_macro -macro_name [lindex $banks 5] \
    -location [list [expr {$x_high - $bank_width}] $y_low] -orientation R0

# The two-port stack in the northeast corner stands on the east column, and
# its top sets the pin strip along the inner edge
set narrow       8.36
set node_height  28.0
set leaf_height  33.6
set score_width  6.08
set score_height 16.8
set corner_floor [row_above [expr {$upper + $bank_height + $halo}]]
set score_upper  [row_above [expr {$corner_floor + $score_height + $halo}]]
set top          [expr {$score_upper + $score_height}]
if {$top > $y_high} {
    error "floorplan: the northeast macros end at $top, above the core at $y_high"
}
puts [format "floorplan: pin strip %.2f um" [expr {$y_high - $top}]]

# Facing pairs across a pin lane at the middle of the outer and inner edges
set pair_west [expr {$centre - $lane / 2 - $bank_width}]
set pair_east [expr {$centre + $lane / 2}]
place_macro -macro_name [lindex $banks 7] -location [list $pair_west $y_low] -orientation MY
place_macro -macro_name [lindex $banks 6] -location [list $pair_east $y_low] -orientation R0
place_macro -macro_name [lindex $banks 2] \
    -location [list $pair_west [expr {$top - $bank_height}]] -orientation MY
place_macro -macro_name [lindex $banks 3] \
    -location [list $pair_east [expr {$top - $bank_height}]] -orientation R0

# ----------------------------------------------------------------------------
# Node, leaf and score macros
# ----------------------------------------------------------------------------

set nodes [macros_of fakeregfile_64x64]
set leaf  [macros_of fakeregfile_128x64]
set score [macros_of fakeregfile_32x46]
if {[llength $nodes] != 2 || [llength $leaf] != 1 || [llength $score] != 2} {
    error "floorplan: expected 2 node, 1 leaf and 2 score macros"
}

# The router found no clean access to the leaf macro's pins with its pin
# edge 112 or 120 nm past a multiple of 144 nm (the common period along x
# of the M4 grid and the M5 tracks), and routed it clean at 56 nm. Each movable two-port macro
# therefore moves west until its pin edge stands at that phase.
proc pin_edge_on_phase {x edge} {
    set phase [expr {round(($x + $edge) * 1000) % 144}]
    expr {$x - (($phase - 56 + 144) % 144) / 1000.0}
}

# Both node macros take the node word of each beat, so they face each other
# across one lane in the northwest corner, under the tree pins
set node_lane $setting(node_lane)
set node_x [pin_edge_on_phase [expr {$x_low + $narrow + $node_lane}] 0]
place_macro -macro_name [lindex $nodes 0] \
    -location [list $x_low [expr {$top - $node_height}]] -orientation MY
place_macro -macro_name [lindex $nodes 1] \
    -location [list $node_x [expr {$top - $node_height}]] -orientation R0

# The score banks stand against the east edge and face the leaf macro, and
# the accumulator sits in the lane between them, under the score pins
set score_x [pin_edge_on_phase [expr {$x_high - $score_width}] 0]
set leaf_x  [pin_edge_on_phase [expr {$score_x - $node_lane - $narrow}] $narrow]
place_macro -macro_name $leaf -location [list $leaf_x [expr {$top - $leaf_height}]] -orientation MY
place_macro -macro_name [lindex $score 0] -location [list $score_x $score_upper] -orientation R0
place_macro -macro_name [lindex $score 1] -location [list $score_x $corner_floor] -orientation R0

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

# Inner edge, west to east: the node word and tree control over the node
# macros, test pins, the clock at the centre, then the leaf word and the
# score port over the northeast macros
set north $die_height
set pair_half [expr {$lane / 2 + $bank_width + $halo}]
place_pin_row [concat [ports_matching {rst_n ctl_* tree_valid tree_buffer tree_beat*}] $node_word] \
    [expr {$x_low + 2}] [expr {$centre - $pair_half}] $north
place_pin_row [ports_matching {scan_* test_mode}] \
    [expr {$centre - $pair_half + 1}] [expr {$centre - $lane / 2}] $north
place_pin_row [ports_matching clk] [expr {$centre - 0.5}] [expr {$centre + 0.5}] $north
place_pin_row $leaf_word [expr {$centre + $pair_half}] [expr {$leaf_x + $narrow}] $north
place_pin_row [ports_matching {score_*}] [expr {$leaf_x + $narrow + 1}] [expr {$x_high - 1}] $north

# Outer edge: the document bus on both sides of the facing bank pair
set documents [ports_matching {doc_*}]
set half [expr {[llength $documents] / 2}]
place_pin_row [lrange $documents 0 [expr {$half - 1}]] \
    [expr {$x_low + $bank_width + 3}] [expr {$centre - $pair_half}] 0
place_pin_row [lrange $documents $half end] \
    [expr {$centre + $pair_half}] [expr {$x_high - $bank_width - 3}] 0

foreach term [$block getBTerms] {
    if {[$term getName] ni $placed} {
        error "floorplan: port [$term getName] has no place on an edge"
    }
}
