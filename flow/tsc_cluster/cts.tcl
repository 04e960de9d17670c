# ----------------------------------------------------------------------------
# cts.tcl   Cluster clock trunk, leaf trees and timing repair
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/tsc_cluster/load.tcl

load_cluster placed

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tsc_partition"} {
        regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
        dict set partitions $index $inst
    }
}
set columns [expr {[dict size $partitions] / 2}]

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Centre channel between the rows, strips at both ends, gaps between columns
set die         [$block getDieArea]
set south_box   [[dict get $partitions 0] getBBox]
set north_box   [[dict get $partitions $columns] getBBox]
set centre_low  [microns [$south_box yMax]]
set centre_high [microns [$north_box yMin]]
set channel_y   [expr {($centre_low + $centre_high) / 2}]
set west_end    [microns [$south_box xMin]]
set east_start  [microns [[[dict get $partitions [expr {$columns - 1}]] getBBox] xMax]]
set west_x      [expr {$west_end / 2}]
set east_x      [expr {($east_start + [microns [$die xMax]]) / 2}]

# Trunk nodes, west to east: the west strip at the channel, each gap just
# below the channel (the channel itself has no rows), the east strip
set node_x [list $west_x]
set node_y [list $channel_y]
for {set column 1} {$column < $columns} {incr column} {
    set left  [microns [[[dict get $partitions [expr {$column - 1}]] getBBox] xMax]]
    set right [microns [[[dict get $partitions $column] getBBox] xMin]]
    lappend node_x [expr {($left + $right) / 2}]
    lappend node_y [expr {$centre_low - $setting(trunk_gap_drop)}]
}
lappend node_x $east_x
lappend node_y $channel_y
set nodes [llength $node_x]

set clock_port [$block findBTerm clk]
set port_box   [$clock_port getBBox]
set port_y     [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

puts [format "trunk: channel at y %.2f um, %d nodes from x %.2f to %.2f, clock pin at y %.2f" \
    $channel_y $nodes $west_x $east_x $port_y]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Partition clock pins by column, and every other clock pin by the node
# nearest along x: the west strip, the gaps and the east strip
set clock_net [$clock_port getNet]
set column_pins [dict create]
set region_pins [dict create]
foreach term [$clock_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "tsc_partition"} {
        regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
        dict lappend column_pins [expr {$index % $columns}] $term
        continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set nearest 0
    for {set node 1} {$node < $nodes} {incr node} {
        if {abs($x - [lindex $node_x $node]) < abs($x - [lindex $node_x $nearest])} {
            set nearest $node
        }
    }
    dict lappend region_pins $nearest $term
}
foreach term [concat {*}[dict values $column_pins] {*}[dict values $region_pins]] {
    $term disconnect
}
for {set node 0} {$node < $nodes} {incr node} {
    if {![dict exists $region_pins $node]} {
        dict set region_pins $node {}
    }
    puts [format "trunk: node %d at (%.2f, %.2f) with %d clock pins" $node \
        [lindex $node_x $node] [lindex $node_y $node] [llength [dict get $region_pins $node]]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# One buffer and its output net; the buffer lands at the given place and
# the legalizer moves it to the nearest free site. The net takes a name of
# its own, since a netlist reader refuses a wire and a cell of one name.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

set trunk_nets {}
set trunk_cells {}

# North in the west strip, from the clock pin to the centre channel
set steps [expr {max(1, int(ceil(($channel_y - $port_y) / $setting(trunk_step))))}]
set net $clock_net
for {set step 0} {$step <= $steps} {incr step} {
    set y [expr {$port_y + $step * ($channel_y - $port_y) / $steps}]
    set name "clock_trunk_north_$step"
    set net [clock_buffer $name $setting(trunk_buffer) $west_x $y $net]
    lappend trunk_nets $net
    lappend trunk_cells $name
}

# Express run east along the centre channel to the hub, the middle node,
# with no load on the way. The trunk spreads from the hub both ways, so the
# two ends of the channel, where the port registers stand, lie the same
# number of hops from the clock pin. Fed from the west end instead, the
# east tap had four hops of wire more than the west one and was balanced
# by pad buffers at the slow corner only: wire delay falls by 15% at the
# fast corner and cell delay by 45%, so the east tap clocked 40 ps late
# there.
set hub [expr {$nodes / 2}]
for {set node 1} {$node <= $hub} {incr node} {
    set name "clock_trunk_east_$node"
    set net [clock_buffer $name $setting(trunk_buffer) [lindex $node_x $node] [lindex $node_y $node] $net]
    lappend trunk_nets $net
    lappend trunk_cells $name
}
set node_nets [lrepeat $nodes {}]
lset node_nets $hub $net

# From the hub to both ends; every node drives the next one outward and its
# own tap
foreach {direction step} {east 1 west -1} {
    set net [lindex $node_nets $hub]
    for {set node [expr {$hub + $step}]} {$node >= 0 && $node < $nodes} {incr node $step} {
        set name "clock_trunk_${direction}_$node"
        set net [clock_buffer $name $setting(trunk_buffer) [lindex $node_x $node] [lindex $node_y $node] $net]
        lappend trunk_nets $net
        lappend trunk_cells $name
        lset node_nets $node $net
    }
}

# Column drivers, at the node one hop from the hub on their side, which
# stands at the edge of both of its columns: every column is then the same
# number of hops from the clock pin
set column_nets {}
for {set column 0} {$column < $columns} {incr column} {
    set name "clock_column_$column"
    set source [expr {$column < $hub ? $hub - 1 : $hub + 1}]
    set column_net [clock_buffer $name $setting(column_buffer) \
        [lindex $node_x $source] [lindex $node_y $source] [lindex $node_nets $source]]
    foreach term [dict get $column_pins $column] {
        $term connect $column_net
    }
    lappend column_nets $column_net
    lappend trunk_cells $name
}

# Taps, whose nets the tree builder takes over. Each stands a few rows
# below its node, so that the node's large buffers share no rail.
set tap_nets {}
for {set node 0} {$node < $nodes} {incr node} {
    set name "clock_tap_$node"
    set tap_net [clock_buffer $name $setting(tap_buffer) [lindex $node_x $node] \
        [expr {[lindex $node_y $node] - $setting(tap_drop)}] [lindex $node_nets $node]]
    foreach term [dict get $region_pins $node] {
        $term connect $tap_net
    }
    lappend tap_nets $tap_net
}

# The trunk and the column nets on M6 and M7, spaced from their neighbours
create_ndr -name clock_trunk -spacing [list $setting(trunk_ndr_layers) $setting(trunk_spacing)]
foreach net [concat $trunk_nets $column_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $setting(trunk_layers) [get_nets [$net getName]]
}

# Cells of the trunk stand where the legalizer puts them before the leaf
# trees are built from there
detailed_placement
set_dont_touch [get_cells $trunk_cells]

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# Trees below the taps and on the APB clock; the partitions' own latency
# is matched below by padding the branches. The leaf wires are priced on
# their own layer while the trees are built, and the trunk's layer stands
# for every clock wire from then on.
set_wire_rc -clock -layer $setting(clock_rc_layer)
set tree_nets [concat [lmap net $tap_nets {$net getName}] [[[$block findBTerm pclk] getNet] getName]]
clock_tree_synthesis \
    -clk_nets                     $tree_nets \
    -root_buf                     $setting(clock_root_buffer) \
    -buf_list                     $setting(clock_buffers) \
    -sink_clustering_size         $setting(clock_cluster_size) \
    -sink_clustering_max_diameter $setting(clock_cluster_diameter) \
    -max_skew                     $setting(clock_max_skew) \
    -apply_ndr                    none

set_propagated_clock [all_clocks]
cluster_wire_rc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Late arrival of every branch at the slow corner: the mean over a tap's
# registers, and a column's partition pins plus the partition's latency
proc branch_arrivals {} {
    global node_x nodes columns
    set sums [dict create]
    foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
        set inst [sta::sta_to_db_inst [get_property $pin instance]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$master eq "tsc_partition"} {
            regexp {g_partition\\?\[(\d+)\\?\]} [$inst getName] -> index
            set branch "column_[expr {$index % $columns}]"
            set arrival [expr {$arrival + [partition_latency slow [get_property $pin slew_max_rise]]}]
        } elseif {[[[$inst findITerm CLK] getNet] getName] eq "pclk" ||
                  [get_property [get_property $pin clocks] full_name] eq "pclk"} {
            continue
        } else {
            set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
            set nearest 0
            for {set node 1} {$node < $nodes} {incr node} {
                if {abs($x - [lindex $node_x $node]) < abs($x - [lindex $node_x $nearest])} {
                    set nearest $node
                }
            }
            set branch "tap_$nearest"
        }
        dict lappend sums $branch $arrival
    }
    set means [dict create]
    dict for {branch values} $sums {
        dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The latest branch sets the target. Every other branch takes delay buffers
# ahead of its first cell until it is within half a buffer of the target,
# and the target stays, so that no branch is padded past it.
set target [tcl::mathfunc::max {*}[dict values [branch_arrivals]]]
set half   [expr {$setting(pad_delay) / 2.0}]
set pad_count 0
for {set round 0} {$round < $setting(pad_rounds)} {incr round} {
    set means  [branch_arrivals]
    set padded 0
    foreach branch [lsort [dict keys $means]] {
        set short [expr {$target - [dict get $means $branch]}]
        puts [format "trunk: round %d %-9s %6.1f ps, %6.1f ps short of %.1f" \
            $round $branch [dict get $means $branch] $short $target]
        if {$short <= $half} {
            continue
        }
        lassign [split $branch _] kind index
        set first [expr {$kind eq "tap" ? "clock_tap_$index" : "clock_column_$index"}]
        set buffers [expr {max(1, round($short / $setting(pad_delay)))}]
        set box [[$block findInst $first] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        unset_dont_touch [get_cells $first]
        for {set count 0} {$count < $buffers} {incr count} {
            set pad [insert_buffer -buffer_cell $setting(pad_buffer) -load_pins [get_pins $first/A] \
                -location $location -buffer_name clock_pad_${branch} -net_name clock_delay_${branch}]
            set_dont_touch $pad
            incr pad_count
        }
        set_dont_touch [get_cells $first]
        set padded 1
    }
    if {!$padded} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "trunk: $pad_count delay buffers in the branches"

# ----------------------------------------------------------------------------
# Propagated clocks
# ----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
cluster_wire_rc
estimate_parasitics -placement
report_cluster_timing tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Ports under case analysis, test_mode above all, are buffered too: left
# alone, test_mode reached the eight partitions with a 1.7 ns edge
repair_design -case_ports
repair_timing -setup -setup_margin $setting(setup_margin)
repair_timing -hold -setup_margin $setting(setup_margin) -hold_margin $setting(hold_margin)

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_cluster_constraints
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set handle [open $reports/cts_branches.rpt w]
dict for {branch mean} [branch_arrivals] {
    puts $handle [format "%-9s %7.1f ps" $branch $mean]
}
close $handle
report_cluster_clock cts $reports/cts_clock.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/cts_hold.rpt
report_design_area
report_cluster_timing cts
check_spares

save_stage cts
