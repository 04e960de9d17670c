# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains by clock, clock gate and location
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set first $setting(scan_first_port)

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# Each clock gets the number of chains that the level's settings give it
set clock_of [dict create]
foreach {clock count} $setting(scan_clock_chains) {
    foreach register [all_registers -clock $clock] {
        dict set clock_of [[sta::sta_to_db_inst $register] getName] $clock
    }
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $clock_of $name]} {
        error "scan: $name is clocked by none of $setting(scan_clock_chains)"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend flops [dict get $clock_of $name] [list $inst $x $y [$clock_net getName]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Columns about 6 um wide, down one and up the next, so that every hop is
# short
proc serpentine {flops} {
    set column_width [ord::microns_to_dbu 6.0]
    set flops [lsort -integer -index 1 $flops]
    set left  [lindex $flops 0 1]
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {([lindex $flop 1] - $left) / $column_width}] $flop
    }
    set sequence {}
    set down 1
    foreach column [lsort -integer [dict keys $columns]] {
        if {$down} {
            set members [lsort -integer -decreasing -index 2 [dict get $columns $column]]
        } else {
            set members [lsort -integer -index 2 [dict get $columns $column]]
        }
        lappend sequence {*}[lmap flop $members {lindex $flop 0}]
        set down [expr {!$down}]
    }
    return $sequence
}

# A hop between flops behind different clock gates carries the skew of the
# two branches, which shift hold then pays for with delay cells. A chain
# therefore runs through the flops of one gated clock at a time, each group
# in its own serpentine, and the groups follow each other from west to east.
proc chain_order {flops} {
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set centres {}
    dict for {net members} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap flop $members {lindex $flop 1}]] / [llength $members]}]
        lappend centres [list $net $x]
    }
    set sequence {}
    foreach centre [lsort -integer -index 1 $centres] {
        lappend sequence {*}[serpentine [dict get $groups [lindex $centre 0]]]
    }

    # A chain never ends on the first stage of a synchroniser, whose capture
    # would then reach the scan output
    for {set index [expr {[llength $sequence] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *capture_q* [[lindex $sequence $index] getName]]} {
            set last [lindex $sequence $index]
            set sequence [lreplace $sequence $index $index]
            lappend sequence $last
            break
        }
    }
    return $sequence
}

# The flops of a clock are split into equal chains by x
set ordered {}
foreach {clock count} $setting(scan_clock_chains) {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    if {[llength $members] < $count} {
        error "scan: [llength $members] $clock flops for $count chains"
    }
    puts "scan: [llength $members] $clock flops in $count chains"
    for {set chain 0} {$chain < $count} {incr chain} {
        set low  [expr {$chain * [llength $members] / $count}]
        set high [expr {($chain + 1) * [llength $members] / $count - 1}]
        lappend ordered [chain_order [lrange $members $low $high]]
    }
}
set chains [llength $ordered]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Returns the net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The scan outputs are tied low in the RTL: the tie cell goes, and a buffer
# from the last flop drives the port
set buffer_master [$db findMaster $tech(buffer)]
lassign $tech(buffer_pins) buffer_in buffer_out
for {set chain 0} {$chain < $chains} {incr chain} {
    set port     [expr {$first + $chain}]
    set sequence [lindex $ordered $chain]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $sequence {
        [$flop findITerm SI] connect $previous
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $output
        }
        set previous $output
    }

    set out_net [port_net "scan_out\[$port\]"]
    foreach term [$out_net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            $term disconnect
            if {[llength [lmap other [$driver getITerms] {
                    expr {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL" ? 1 : [continue]}}]] == 0} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm $buffer_in] connect $previous
    [$buffer findITerm $buffer_out] connect $out_net
    lassign [[lindex $sequence end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $port holds [llength $sequence] flops"
}
