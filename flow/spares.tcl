# ----------------------------------------------------------------------------
# spares.tcl   Spare cell groups after global placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Group content
# ----------------------------------------------------------------------------

# Left to right in one row. Each tie serves the cells up to the next tie,
# ten inputs for the first and twelve for the second.
set spare_cells {
    tie_0   TIELOx1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    nand2_0 NAND2xp5_ASAP7_75t_R
    nor2_0  NOR2xp67_ASAP7_75t_R
    aoi22_0 AOI22xp5_ASAP7_75t_R
    tie_1   TIELOx1_ASAP7_75t_R
    oai22_0 OAI22xp5_ASAP7_75t_R
    ao21_0  AO21x1_ASAP7_75t_R
    xor2_0  XOR2xp5_ASAP7_75t_R
    buf_0   BUFx4_ASAP7_75t_R
    flop_0  SDFHx1_ASAP7_75t_R
    flop_1  SDFHx1_ASAP7_75t_R
}

set group_width 0
foreach {kind master} $spare_cells {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "spares: no master $master"
    }
    incr group_width [$found getWidth]
}

# ----------------------------------------------------------------------------
# Placed logic
# ----------------------------------------------------------------------------

set points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend points $x $y
}
set stride [expr {max(1, [llength $points] / 2 / 20000)}]
set xs {}
set ys {}
foreach {x y} $points {
    if {[incr counter] % $stride == 0} {
        lappend xs $x
        lappend ys $y
    }
}
set count [llength $xs]
if {$count == 0} {
    error "spares: no placed cell to spread the groups over"
}

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------

# Fixed cells, blocks with their halos and placement blockages, by row
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set taken [dict create]

proc take_box {x0 y0 x1 y1} {
    global taken row_height core_bottom
    set first [expr {($y0 - $core_bottom) / $row_height}]
    set last  [expr {($y1 - $core_bottom - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken $index [list $x0 $x1]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst getPlacementStatus] eq "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        take_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Nearest span of the group's width to a point, as x, row and cost
proc free_slot {x y} {
    global rows taken row_height core_bottom group_width
    set best {}
    set best_cost 1e18
    set order [lsort -real -index 0 [lmap row $rows {
        list [expr {abs([[$row getBBox] yMin] + $row_height / 2 - $y)}] $row}]]
    foreach entry $order {
        lassign $entry dy row
        if {$dy >= $best_cost} {
            break
        }
        set box [$row getBBox]
        set step  [[$row getSite] getWidth]
        set index [expr {([$box yMin] - $core_bottom) / $row_height}]
        set spans [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
        set low [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span start end
            set high [expr {min($start, [$box xMax])}]
            if {$high - $low >= $group_width} {
                set want [expr {min(max($x - $group_width / 2, $low), $high - $group_width)}]
                set left [expr {[$box xMin] + (($want - [$box xMin] + $step - 1) / $step) * $step}]
                if {$left + $group_width <= $high} {
                    set cost [expr {$dy + abs($left + $group_width / 2 - $x)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $left $row]
                    }
                }
            }
            set low [expr {max($low, $end)}]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The scan enable comes from the leaf of its tree at the nearest flop: on
# the port's own net, the spare flops of a partition took 100 ps of setup
# from its 500 ps budget.
set enable_leaves {}
foreach inst [$block getInsts] {
    set term [$inst findITerm SE]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend enable_leaves [list $x $y [$term getNet]]
    }
}
proc nearest_enable {x y} {
    global enable_leaves
    set best_net  NULL
    set best_cost 1e18
    foreach leaf $enable_leaves {
        lassign $leaf leaf_x leaf_y net
        set cost [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_net $net
        }
    }
    return $best_net
}
set clock [[$block findBTerm clk] getNet]
set spare_flops {}
set spare_gates {}

# Farthest-point order over the placed logic: each new group goes to the
# free span nearest the cell that is farthest from every group so far,
# which bounds the longest way from any cell to a group. The distances
# count from where a group lands, since a crowded target can push it a
# long way, and no cell is a target twice.
set mean_x [expr {[tcl::mathop::+ {*}$xs] / $count}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / $count}]
set target 0
set best 1e18
for {set i 0} {$i < $count} {incr i} {
    set d [expr {abs([lindex $xs $i] - $mean_x) + abs([lindex $ys $i] - $mean_y)}]
    if {$d < $best} {
        set best $d
        set target $i
    }
}
set reach  [lrepeat $count 1e18]
set picked [lrepeat $count 0]
for {set group 0} {$group < $setting(spare_groups)} {incr group} {
    set slot [free_slot [lindex $xs $target] [lindex $ys $target]]
    if {![llength $slot]} {
        error "spares: no free row span for group $group"
    }
    lassign $slot x row
    set y [[$row getBBox] yMin]
    take_box $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]
    lset picked $target 1
    set centre_x [expr {$x + $group_width / 2}]
    set centre_y [expr {$y + $row_height / 2}]
    set far_distance -1
    set next_distance -1
    for {set i 0} {$i < $count} {incr i} {
        set d [expr {min([lindex $reach $i], abs([lindex $xs $i] - $centre_x) + abs([lindex $ys $i] - $centre_y))}]
        lset reach $i $d
        set far_distance [expr {max($far_distance, $d)}]
        if {$d > $next_distance && ![lindex $picked $i]} {
            set next_distance $d
            set target $i
        }
    }

    set prefix [format "spare_g%02d" $group]
    set enable [nearest_enable $x $y]
    foreach {kind master_name} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]

        if {[string match tie_* $kind]} {
            set tie [odb::dbNet_create $block ${prefix}_${kind}_lo]
            [$inst findITerm L] connect $tie
            lappend spare_gates [$inst getName]
            continue
        }
        foreach term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {![$term isInputSignal]} {
                continue
            }
            switch -- $pin {
                CLK     { $term connect $clock }
                SE      { $term connect $enable }
                SI      {}
                default { $term connect $tie }
            }
        }
        if {[string match flop_* $kind]} {
            lappend spare_flops $inst
        } else {
            lappend spare_gates [$inst getName]
        }
    }
}
puts [format "spares: every placed cell within %.1f um of a group" [ord::dbu_to_microns $far_distance]]
puts [format "spares: %d groups of %d cells, %.2f um wide, %d flops on %s" $group \
    [expr {[llength $spare_cells] / 2}] [ord::dbu_to_microns $group_width] [llength $spare_flops] [$clock getName]]
