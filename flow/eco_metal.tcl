# ----------------------------------------------------------------------------
# eco_metal.tcl   Metal-only patch mapped onto free spare cells
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set patch $::env(METAL_PATCH)
set reports $build/reports
file mkdir $reports

read_db $::env(METAL_START)/final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The database keeps a bracket that is part of a name escaped, and a patch
# may give it either way
proc find_object {kind name} {
    global block
    foreach candidate [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc find_pin {reference} {
    set split [string last / $reference]
    if {$split < 1} {
        error "metal: $reference is not INSTANCE/PIN"
    }
    set inst [find_object Inst [string range $reference 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "metal: no instance for pin $reference"
    }
    set term [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$term eq "NULL"} {
        error "metal: [$inst getName] has no pin [string range $reference [expr {$split + 1}] end]"
    }
    return $term
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set cut_pins {}
set cut_nets {}
set joins    {}
set gates    {}
set handle [open $patch]
set number 0
foreach line [split [read $handle] "\n"] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {![llength $words]} {
        continue
    }
    set where "$patch:$number"
    switch -- [lindex $words 0] {
        cut {
            if {[llength $words] != 3 || [lindex $words 1] ni {pin net}} {
                error "metal: $where: expected 'cut pin INSTANCE/PIN' or 'cut net NET'"
            }
            if {[lindex $words 1] eq "pin"} {
                lappend cut_pins [lindex $words 2]
            } else {
                lappend cut_nets [lindex $words 2]
            }
        }
        connect {
            if {[llength $words] != 3} {
                error "metal: $where: expected 'connect INSTANCE/PIN NET'"
            }
            lappend joins [lrange $words 1 2]
        }
        gate {
            if {[llength $words] < 4} {
                error "metal: $where: expected 'gate NAME KIND PIN=NET ...'"
            }
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $word -> pin net]} {
                    error "metal: $where: '$word' is not PIN=NET"
                }
                dict set pins $pin $net
            }
            lappend gates [dict create name [lindex $words 1] kind [lindex $words 2] pins $pins]
        }
        default {
            error "metal: $where: unknown directive '[lindex $words 0]'"
        }
    }
}
close $handle
puts "metal: patch $patch, [llength $gates] gates, [llength $cut_pins] pins and [llength $cut_nets] nets\
    to cut, [llength $joins] pins to connect"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A gate is free while every input is tied and its output drives nothing.
# A flop is free while its data input is tied; clock, scan enable and the
# chain through SI and QN stay as they are when it is used.
proc free_spare {inst} {
    set sequential [[$inst getMaster] isSequential]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$term getMTerm] getName]
        set net [$term getNet]
        if {$sequential} {
            if {$pin eq "D" && ![tie_net $net]} {
                return 0
            }
        } elseif {[$term isInputSignal]} {
            if {![tie_net $net]} {
                return 0
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

set spares [dict create]
set free   [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_(.+)_\d+$} [$inst getName] -> kind] || $kind eq "tie"} {
        continue
    }
    dict incr spares $kind
    if {[free_spare $inst]} {
        dict lappend free $kind $inst
    }
}
foreach kind [lsort [dict keys $spares]] {
    set count [expr {[dict exists $free $kind] ? [llength [dict get $free $kind]] : 0}]
    puts "metal: spare $kind, [dict get $spares $kind] placed, $count free"
}

# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

# Every net that loses or gains a pin is routed again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# The patch lifts dont_touch only where it edits, and puts it back after
set lifted {}
proc lift {object} {
    global lifted
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
    }
}

proc disconnect {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return
    }
    lift [$term getInst]
    lift $net
    touch $net
    $term disconnect
}

foreach reference $cut_pins {
    set term [find_pin $reference]
    if {[$term getNet] eq "NULL"} {
        error "metal: cut pin $reference is not connected"
    }
    disconnect $term
}
foreach name $cut_nets {
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        error "metal: cut net $name does not exist"
    }
    foreach term [$net getITerms] {
        disconnect $term
    }
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {port} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The places that a gate's pin is wired to: the drivers of an input's net,
# or the loads of an output's net, with the pins that the patch connects to
# it and the gates already mapped
proc pin_points {name pin net} {
    global joins mapped gates_by_name
    set output [expr {$pin in {Y QN}}]
    set points {}
    set object [find_object Net $net]
    if {$object ne "NULL"} {
        foreach term [$object getITerms] {
            if {[$term isOutputSignal] != $output} {
                lappend points [centre [$term getInst]]
            }
        }
        foreach port [$object getBTerms] {
            if {([$port getIoType] eq "INPUT") != $output} {
                lappend points [port_centre $port]
            }
        }
    }
    if {$output} {
        foreach join $joins {
            if {[lindex $join 1] eq $net} {
                lappend points [centre [[find_pin [lindex $join 0]] getInst]]
            }
        }
    }
    dict for {other spare} $mapped {
        if {$other eq $name} {
            continue
        }
        dict for {other_pin other_net} [dict get $gates_by_name $other pins] {
            if {$other_net eq $net && ($other_pin in {Y QN}) != $output} {
                lappend points [centre $spare]
            }
        }
    }
    return $points
}

set gates_by_name [dict create]
foreach gate $gates {
    if {[dict exists $gates_by_name [dict get $gate name]]} {
        error "metal: gate [dict get $gate name] is named twice"
    }
    dict set gates_by_name [dict get $gate name] $gate
}

# The gate takes the free spare of its kind nearest the mean of those
# places, and returns 0 while it has none
set mapped    [dict create]
set distances [dict create]
proc place_gate {gate} {
    global free spares mapped distances
    set name [dict get $gate name]
    set kind [dict get $gate kind]
    set points {}
    dict for {pin net} [dict get $gate pins] {
        lappend points {*}[pin_points $name $pin $net]
    }
    if {![llength $points]} {
        return 0
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {[dict exists $mapped $name]} {
        dict lappend free $kind [dict get $mapped $name]
        dict unset mapped $name
    }
    set candidates [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
    if {![llength $candidates]} {
        if {[dict exists $spares $kind]} {
            set reason "all [dict get $spares $kind] spares of this kind are in use"
        } else {
            set reason "the layout holds no spare of this kind"
        }
        error "metal: no free spare of kind $kind for gate $name: $reason"
    }
    set best {}
    foreach spare $candidates {
        lassign [centre $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $spare $distance]
        }
    }
    lassign $best spare distance
    dict set free $kind [lsearch -all -inline -not -exact $candidates $spare]
    dict set mapped $name $spare
    dict set distances $name [ord::dbu_to_microns $distance]
    return 1
}

# Gates wired only to other new gates wait for those. Two more rounds then
# place each gate again between all its neighbours, since a gate mapped
# early saw only the layout's side of its nets.
set pending $gates
while {[llength $pending]} {
    set next {}
    foreach gate $pending {
        if {![place_gate $gate]} {
            lappend next $gate
        }
    }
    if {[llength $next] == [llength $pending]} {
        error "metal: gates [lmap gate $next {dict get $gate name}] share no net with the layout"
    }
    set pending $next
}
for {set round 0} {$round < 2} {incr round} {
    foreach gate $gates {
        place_gate $gate
    }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

proc signal_pins {inst direction} {
    set pins {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# A spare flop keeps its clock, scan enable and chain, so the patch gives
# its data input and names its output, which is the chain's own net
proc patch_pins {gate spare} {
    set name [dict get $gate name]
    set given [lsort [dict keys [dict get $gate pins]]]
    if {[[$spare getMaster] isSequential]} {
        set expected {D QN}
    } else {
        set expected [lsort [concat [signal_pins $spare INPUT] [signal_pins $spare OUTPUT]]]
    }
    if {$given ne $expected} {
        error "metal: gate $name gives pins $given, its kind [dict get $gate kind] needs $expected"
    }
}

set aliases [dict create]
set created {}
proc patch_net {name} {
    global aliases block created
    if {[dict exists $aliases $name]} {
        return [dict get $aliases $name]
    }
    set net [find_object Net $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend created $name
    }
    return $net
}

proc join_pin {term net} {
    lift [$term getInst]
    lift $net
    touch $net
    $term connect $net
}

dict for {name spare} $mapped {
    patch_pins [dict get $gates_by_name $name] $spare
}

# The flops' outputs first, so that the gates find the chain nets
dict for {name spare} $mapped {
    if {![[$spare getMaster] isSequential]} {
        continue
    }
    set output [dict get $gates_by_name $name pins QN]
    if {[find_object Net $output] ne "NULL" || [dict exists $aliases $output]} {
        error "metal: flop $name names $output, which already exists, as its output"
    }
    set term [$spare findITerm QN]
    if {[$term getNet] eq "NULL"} {
        join_pin $term [patch_net $output]
    }
    dict set aliases $output [$term getNet]
    touch [$term getNet]
}

dict for {name spare} $mapped {
    lift $spare
    dict for {pin net} [dict get $gates_by_name $name pins] {
        set term [$spare findITerm $pin]
        if {[[$spare getMaster] isSequential] && $pin eq "QN"} {
            continue
        }
        disconnect $term
        join_pin $term [patch_net $net]
    }
}

foreach join $joins {
    lassign $join reference name
    set term [find_pin $reference]
    if {[$term getNet] ne "NULL"} {
        error "metal: connect pin $reference is still on [[$term getNet] getName]; cut it first"
    }
    join_pin $term [patch_net $name]
}

foreach object $lifted {
    $object setDoNotTouch 1
}
puts "metal: dont_touch lifted for the edits and set again on [llength $lifted] cells and nets"

# ----------------------------------------------------------------------------
# Checks of the patched nets
# ----------------------------------------------------------------------------

# Every touched net with loads has one driver, a cell output or an input port
set faults {}
dict for {name net} $touched {
    set drivers 0
    set loads   0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        lappend faults "net $name has $drivers drivers and $loads loads"
    }
}
foreach fault $faults {
    puts "CHECK FAIL metal: $fault"
}
if {[llength $faults]} {
    error "metal: [llength $faults] patched nets are not driven once"
}

# ----------------------------------------------------------------------------
# Patched layout
# ----------------------------------------------------------------------------

# Touched nets lose their wires here and are routed in a session of their
# own, where every other net is held
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set lines [list [format "%-20s %-7s %-24s %-24s %16s %11s" gate kind spare master place_um distance_um]]
dict for {name spare} $mapped {
    lassign [centre $spare] x y
    lappend lines [format "%-20s %-7s %-24s %-24s %16s %11.2f" $name [dict get $gates_by_name $name kind] \
        [$spare getName] [[$spare getMaster] getName] \
        [format "%.2f,%.2f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] [dict get $distances $name]]
}
set handle [open $reports/metal_map.rpt w]
puts $handle [join $lines "\n"]
close $handle

set handle [open $build/touched.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

puts "metal: [dict size $mapped] gates on spares, [llength $created] nets made, [dict size $touched] nets to route"
foreach line $lines {
    puts "metal: $line"
}
write_def $build/patched.def
