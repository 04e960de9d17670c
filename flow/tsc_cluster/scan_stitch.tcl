# ----------------------------------------------------------------------------
# scan_stitch.tcl   Cluster scan chains by clock and location
# ----------------------------------------------------------------------------

set db     [ord::get_db]
set block  [ord::get_db_block]
set first  [expr {2 * $setting(partitions)}]
set chains $setting(scan_chains)

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

# The chains below the last take the clk flops, the last one the pclk flops
set apb_flops {}
foreach register [all_registers -clock pclk] {
    lappend apb_flops [[sta::sta_to_db_inst $register] getName]
}

set core {}
set apb  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[$inst getName] in $apb_flops} {
        lappend apb [list $inst $x $y]
    } else {
        lappend core [list $inst $x $y]
    }
}
puts "scan: [llength $core] clk flops, [llength $apb] pclk flops"

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Columns about 6 um wide, down one and up the next, so that every hop is
# short. A chain never ends on the first stage of a synchroniser, whose
# capture would then reach the scan output.
proc serpentine {flops} {
    set column_width [ord::microns_to_dbu 6.0]
    set flops   [lsort -integer -index 1 $flops]
    set left    [lindex $flops 0 1]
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
        foreach flop $members {
            lappend sequence [lindex $flop 0]
        }
        set down [expr {!$down}]
    }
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

set core_chains [expr {$chains - 1}]
set core [lsort -integer -index 1 $core]
set ordered {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set low  [expr {$chain * [llength $core] / $core_chains}]
    set high [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
    lappend ordered [serpentine [lrange $core $low $high]]
}
lappend ordered [serpentine $apb]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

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
    if {![llength $sequence]} {
        error "scan: chain $port has no flops"
    }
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
            set used 0
            foreach other [$driver getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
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
