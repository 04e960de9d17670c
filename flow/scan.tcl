# ----------------------------------------------------------------------------
# scan.tcl   Swap every flop for its scan twin
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The masters differ in their pins, so the database cannot swap them in
# place: each flop is rebuilt under its own name with its nets. The scan
# input stays open until the chains are stitched by location.
set twin [dict create]
foreach pair $tech(scan_pairs) {
    lassign $pair plain scan
    dict set twin $plain [$db findMaster $scan]
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin $master]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set name   [$inst getName]
    set nets   [dict create]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [dict get $twin $master] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable
    incr swapped
}

if {[llength $left]} {
    foreach flop [lrange $left 0 19] {
        puts "scan: no scan twin for $flop"
    }
    error "scan: [llength $left] flops have no scan twin"
}
puts "scan: $swapped flops swapped for scan flops"

save_stage scan
