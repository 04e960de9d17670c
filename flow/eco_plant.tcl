# ----------------------------------------------------------------------------
# eco_plant.tcl   Banned cells planted in a frozen database copy
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(FROZEN_DIR)/final.odb

set block  [ord::get_db_block]
set db     [ord::get_db]
set banned [lsearch -all -inline -not $tech(dont_use) {*\**}]

# Two hold buffers of the partition drive nothing, so only cells with
# every signal pin connected are taken
proc connected_instances {master} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set open 0
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND} && [$term getNet] eq "NULL"} {
                set open 1
            }
        }
        if {!$open} {
            lappend names [$inst getName]
        }
    }
    return [lsort $names]
}

proc must_be_banned {master} {
    global banned db
    if {[$db findMaster $master] eq "NULL" || $master ni $banned} {
        error "plant: $master is not a banned cell of the kit"
    }
}

# ----------------------------------------------------------------------------
# Twin swaps
# ----------------------------------------------------------------------------

# Each flavour of a cell has the same footprint and pins, so the frozen
# wires still reach every pin
set twins {
    INVxp33_ASAP7_75t_L INVxp33_ASAP7_75t_SL
    INVxp67_ASAP7_75t_L INVxp67_ASAP7_75t_SL
    HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
}

set swapped 0
foreach {from to} $twins {
    must_be_banned $to
    set names [connected_instances $from]
    if {![llength $names]} {
        error "plant: no instance of $from"
    }
    set inst [$block findInst [lindex $names 0]]
    if {![$inst swapMaster [$db findMaster $to]]} {
        error "plant: [$inst getName] does not take $to"
    }
    puts "plant: [$inst getName] $from to $to"
    incr swapped
}

# ----------------------------------------------------------------------------
# Six-input gate
# ----------------------------------------------------------------------------

# No cell of the design has a banned six-input twin of the same pins. An
# AOI32 equals the banned AOI33 with B3 on the net of B2, and an OAI32 the
# OAI33, so the first of them that the netlist holds is planted; synthesis
# at 833 ps left no AOI32 in the partition. The six-input gate is one site
# wider, so the gate chosen has a free site or a filler to its right, and
# that filler is removed.
set pairs {
    AOI32xp33_ASAP7_75t_R AOI33xp33_ASAP7_75t_R
    OAI32xp33_ASAP7_75t_R OAI33xp33_ASAP7_75t_R
}
set repeat {B3 B2}

# "ok" and the fillers under the widened box, or nothing where a cell or
# the end of the row is in the way
proc room {inst width} {
    global block
    set box [$inst getBBox]
    set left   [$box xMin]
    set right  [expr {$left + $width}]
    set bottom [$box yMin]
    set top    [$box yMax]
    set inside 0
    foreach row [$block getRows] {
        set span [$row getBBox]
        if {[$span yMin] == $bottom && [$span xMin] <= $left && [$span xMax] >= $right} {
            set inside 1
        }
    }
    if {!$inside} {
        return {}
    }
    set fillers {}
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set shape [$other getBBox]
        if {[$shape xMin] >= $right || [$shape xMax] <= $left ||
            [$shape yMin] >= $top || [$shape yMax] <= $bottom} {
            continue
        }
        if {![[$other getMaster] isFiller]} {
            return {}
        }
        lappend fillers $other
    }
    return [list ok {*}$fillers]
}

set chosen  NULL
set removed {}
foreach {small large} $pairs {
    must_be_banned $large
    set width [[$db findMaster $large] getWidth]
    foreach name [connected_instances $small] {
        set inst [$block findInst $name]
        set found [room $inst $width]
        if {[llength $found]} {
            set chosen  $inst
            set removed [lrange $found 1 end]
            break
        }
    }
    if {$chosen ne "NULL"} {
        break
    }
}
if {$chosen eq "NULL"} {
    error "plant: no [join [dict keys $pairs] { or }] with room for its six-input twin"
}

set name     [$chosen getName]
set orient   [$chosen getOrient]
set location [$chosen getLocation]
set pins     {}
foreach term [$chosen getITerms] {
    if {[$term getNet] ne "NULL"} {
        dict set pins [[$term getMTerm] getName] [$term getNet]
    }
}
dict set pins [lindex $repeat 0] [dict get $pins [lindex $repeat 1]]

foreach filler $removed {
    odb::dbInst_destroy $filler
}
odb::dbInst_destroy $chosen
set gate [odb::dbInst_create $block [$db findMaster $large] $name]
$gate setOrient $orient
$gate setLocation {*}$location
$gate setPlacementStatus PLACED
dict for {pin net} $pins {
    [$gate findITerm $pin] connect $net
}
puts "plant: $name $small to $large, [lindex $repeat 0] on [[dict get $pins [lindex $repeat 0]] getName],\
    [llength $removed] fillers removed"

puts "plant: $swapped instances swapped to a banned twin, 1 to a banned six-input gate"

save_stage final
