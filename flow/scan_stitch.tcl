# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by placed location
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set chains $setting(scan_chains)

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# The flops are split into equal chains by x, and each chain runs as a
# serpentine of columns about 6 um wide, down one column and up the next,
# so that every hop is short
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

set column_width [ord::microns_to_dbu 6.0]
set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set part  [lrange $flops $first $last]
    set left  [lindex $part 0 1]
    set columns [dict create]
    foreach flop $part {
        set column [expr {([lindex $flop 1] - $left) / $column_width}]
        dict lappend columns $column $flop
    }
    set sequence {}
    set down 1
    foreach column [lsort -integer [dict keys $columns]] {
        if {$down} {
            set members [lsort -integer -decreasing -index 2 [dict get $columns $column]]
        } else {
            set members [lsort -integer -index 2 [dict get $columns $column]]
        }
        foreach flop $members {
            lappend sequence [lindex $flop 0]
        }
        set down [expr {!$down}]
    }
    lappend ordered $sequence
}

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
    set sequence [lindex $ordered $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $sequence {
        [$flop findITerm SI] connect $previous
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $output
        }
        set previous $output
    }

    set out_net [port_net "scan_out\[$chain\]"]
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
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_in] connect $previous
    [$buffer findITerm $buffer_out] connect $out_net
    lassign [[lindex $sequence end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $sequence] flops"
}
