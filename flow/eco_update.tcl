# ----------------------------------------------------------------------------
# eco_update.tcl   Kit update ECO on a level's frozen database
# ----------------------------------------------------------------------------

source flow/common.tcl
source flow/checks.tcl
source flow/slew_buffers.tcl
if {[file exists flow/$level/load.tcl]} {
    source flow/$level/load.tcl
}

set frozen  $::env(FROZEN_DIR)
set corners {slow fast}
set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# On the partition the router's extraction read setup 13 ps below
# sign-off's and hold 1 ps above it, so setup is repaired to zero and hold
# to a small margin
set eco(setup_margin)   0
set eco(hold_margin)    5
set eco(rebuffer_above) 20
set eco(inverter)       INVx1_ASAP7_75t
set eco(route_passes)   16
set eco(slew_buffer)    BUFx6f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# A hardened block below the level comes as its Liberty view of each corner
define_corners {*}$corners
foreach corner $corners {
    set libraries [concat $tech(libs,$corner) $tech(macro_libs)]
    if {[info exists ::env(PARTITION_VIEWS)]} {
        lappend libraries [file join $::env(PARTITION_VIEWS) tsc_partition_$corner.lib]
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $frozen/final.odb

set ::clock_tree_built 1
read_constraints
if {[llength [info procs cluster_wire_rc]]} {
    cluster_wire_rc
}
set_routing_layers -signal $setting(signal_layers) -clock $setting(clock_layers)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

proc signal_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

proc physical_only {master} {
    return [expr {[$master isFiller] || [$master isEndCap] ||
                  [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]}]
}

# Master, origin and orientation of every cell, and the nets it touches
set start [dict create]
foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} {
        continue
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] \
        [signal_nets $inst]]
}

# ----------------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------------

set banned [lsearch -all -inline -not $tech(dont_use) {*\**}]

# An SLVT cell below unit drive takes its LVT twin, which has the same
# footprint and pins, so its wires stay as they are. An AOI or OAI of six
# inputs or more has no allowed equivalent of one cell; it becomes the AO
# or OA of the same inputs and an inverter, whose nets are routed anew in
# the repair round.
proc replacement {name} {
    global db banned
    if {[regexp {^(.+)_ASAP7_75t_SL$} $name -> base]} {
        set twin ${base}_ASAP7_75t_L
        if {[$db findMaster $twin] ne "NULL" && $twin ni $banned} {
            return [list swap $twin]
        }
    }
    if {[regexp {^(AO|OA)I(\d+)xp\d+_ASAP7_75t_(\w+)$} $name -> kind inputs flavour]} {
        foreach drive {x1 x2} {
            set twin ${kind}${inputs}${drive}_ASAP7_75t_$flavour
            if {[$db findMaster $twin] ne "NULL" && $twin ni $banned} {
                return [list split $twin]
            }
        }
    }
    return {}
}

proc split_gate {inst twin} {
    global block db eco
    set output [$inst findITerm Y]
    set net    [$output getNet]
    set pins {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend pins [[$term getMTerm] getName] [$term getNet]
        }
    }
    regexp {_ASAP7_75t_(\w+)$} $twin -> flavour
    set origin [$inst getOrigin]
    set base   [$inst getName]
    odb::dbInst_destroy $inst
    set gate     [odb::dbInst_create $block [$db findMaster $twin] $base]
    set inner    [odb::dbNet_create $block ${base}_eco_net]
    set inverter [odb::dbInst_create $block [$db findMaster $eco(inverter)_$flavour] ${base}_eco_inverter]
    # AO331 names its single C input without the index
    foreach {pin input} $pins {
        set term [$gate findITerm $pin]
        if {$term eq "NULL"} {
            set term [$gate findITerm [regsub {1$} $pin ""]]
        }
        $term connect $input
    }
    [$gate findITerm Y] connect $inner
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $net
    foreach cell [list $gate $inverter] {
        $cell setOrigin {*}$origin
        $cell setPlacementStatus PLACED
    }
}

set swapped  0
set splits   {}
set unmapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $banned} {
        continue
    }
    lassign [replacement $name] action twin
    if {$action eq "swap"} {
        $inst swapMaster [$db findMaster $twin]
        incr swapped
    } elseif {$action eq "split"} {
        lappend splits [list $inst $twin]
    } else {
        lappend unmapped "[$inst getName] ($name)"
    }
}
puts "eco: [llength $banned] cells banned, $swapped instances swapped to a twin,\
    [llength $splits] to split into gate and inverter"
foreach entry $unmapped {
    puts "CHECK FAIL banned: $entry has no allowed equivalent"
}
if {[llength $unmapped]} {
    error "[llength $unmapped] banned instances have no allowed equivalent"
}

# ----------------------------------------------------------------------------
# Timing under the update
# ----------------------------------------------------------------------------

# Timing under the update reads the open extractor's SPEF with the update's
# rules, as sign-off does: the router's own extraction read the cluster
# lighter than sign-off, and a repair on it left a 33 ps setup miss.
proc extract {} {
    global build corners
    write_def $build/extract.def
    set ::env(EXTRACT_DEF)  $build/extract.def
    set ::env(EXTRACT_SPEF) $build/final.spef
    exec openroad -threads $::env(THREADS) -no_splash -exit flow/extract.tcl > $build/logs/extract.log 2>@1
    foreach corner $corners {
        read_spef -corner $corner $build/final.spef
    }
}

# Hold pads of the frozen layout on paths short of setup under the update
proc pads_on_misses {} {
    set pads [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 1000 \
                      -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [get_full_name [get_property $pin instance]]
            if {[string match hold_pad* $name]} {
                dict set pads $name 1
            }
        }
    }
    return [dict keys $pads]
}

proc worst {side} {
    global corners
    set slack 1.0
    foreach corner $corners {
        set slack [expr {min($slack, [sta::worst_slack_scene [sta::find_scene $corner] $side])}]
    }
    return [expr {$slack * 1e12}]
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc misses {} {
    global eco
    puts "eco: [limit_violations] slew and capacitance violations"
    return [expr {[worst max] < 0 || [worst min] < 0 || [limit_violations] > 0}]
}

save_stage final
extract
report_corners update
set repair [misses]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The frozen cells are locked around the legalisation, so only new and
# resized cells move. Every net of a changed cell loses its wires, since
# the router keeps old wires that no longer reach a pin.
proc touched_nets {} {
    global block start
    set nets [dict create]
    set now  [dict create]
    foreach inst [$block getInsts] {
        if {[physical_only [$inst getMaster]]} {
            continue
        }
        set name [$inst getName]
        dict set now $name 1
        set state [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
        if {![dict exists $start $name] || [lrange [dict get $start $name] 0 2] ne $state} {
            foreach net [signal_nets $inst] {
                dict set nets $net 1
            }
        }
    }
    dict for {name state} $start {
        if {![dict exists $now $name]} {
            foreach net [lindex $state 3] {
                dict set nets $net 1
            }
        }
    }
    set found {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend found $net
        }
    }
    return $found
}

proc violation_nets {report} {
    global block
    if {![file exists $report]} {
        return {}
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names [lsort -unique [regexp -all -inline {net:\S+} $text]]
    set nets {}
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

if {$repair || [llength $splits]} {
    puts "eco: repairing under the update"
    remove_fillers
    global_route -start_incremental
    foreach entry $splits {
        split_gate {*}$entry
    }

    # The frozen layout's hold pads were sized for the base kit at 943 ps.
    # Those on paths short of setup under the update go, and the hold repair
    # below puts back only the delay that the update's fast corner needs,
    # where setup leaves room. At the score port's registers, two pads an
    # endpoint left 6 ps of setup that sizing could not recover.
    # Spare flops keep every pin, so a pad ahead of one stays
    set spare_inputs [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_g*_flop_* [$inst getName]]} {
            dict set spare_inputs [$inst getName] [[[$inst findITerm SI] getNet] getName]
        }
    }
    set pads [lmap pad [pads_on_misses] {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pad/Y]] -filter "direction == input"]
        expr {[llength [lsearch -all -glob [lmap load $loads {get_full_name $load}] spare_*]] ? [continue] : $pad}
    }]
    if {[llength $pads]} {
        remove_buffers {*}$pads
        puts "eco: [llength $pads] hold pads of the frozen layout taken off paths short of setup"
    }

    # Each repair runs only for its own kind of miss, since a hold repair
    # also pads endpoints that already meet it
    # A handful of slew misses under the update are mended by sizing with
    # the setup repair: a full repair_design on the cluster rebuffered
    # 1,300 nets for two misses, and the router could not close the result
    if {[limit_violations] > $eco(rebuffer_above)} {
        repair_design
    }
    if {[worst max] < 0 || [limit_violations] > 0} {
        repair_timing -setup -setup_margin $eco(setup_margin) -skip_buffering -skip_gate_cloning
    }

    # A slew miss that sizing leaves gets a strong buffer on its route, one
    # load pin at a time: a long net of the document row bus reaches 344 ps
    # of slew under the update
    # A buffer can leave the wire ahead of it still too long, so the
    # buffering is repeated on what remains, three times at most
    for {set pass 0} {$pass < 3 && [limit_violations] > 0} {incr pass} {
        slew_buffers $eco(slew_buffer) $reports/eco_slew.rpt eco
    }

    # Buffers only where sizing alone left a setup miss
    if {[worst max] < 0} {
        repair_timing -setup -setup_margin $eco(setup_margin)
    }

    # Hold is repaired only where it misses, to a small margin
    if {[worst min] < 0} {
        repair_timing -hold -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin)
    }

    # dont_touch on a spare flop does not keep the hold repair off its scan
    # input, so a buffer that the repair put there goes again and the input
    # returns to its frozen net. The hold margin of these hops is left to
    # sign-off.
    set restored 0
    dict for {name frozen_net} $spare_inputs {
        set term [[$block findInst $name] findITerm SI]
        while {[[$term getNet] getName] ne $frozen_net} {
            set net [$term getNet]
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "NULL" || [dict exists $start [$driver getName]] || [$driver findITerm A] eq "NULL"} {
                error "eco: $name/SI is on [$net getName], not behind a repair buffer"
            }
            $term disconnect
            $term connect [[$driver findITerm A] getNet]
            if {![llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? 1 : [continue]}}]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                incr restored
            }
        }
    }
    puts "eco: $restored repair buffers ahead of spare flops taken off"

    # The repairs shift a few neighbours by a site or two to make room.
    # Moving those back left the router with violations it could not clear
    # on the cluster, so they stay where the repairs put them.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name] &&
            [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set nets [touched_nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $reports/eco_update_congestion.rpt
    detailed_route \
        -output_drc      $reports/eco_update_drc.rpt \
        -droute_end_iter $eco(route_passes) \
        -verbose         1

    # The router can stall on a few violations next to wires that the ECO
    # left alone. Those nets lose their wires too, and it runs once more.
    set faulty [violation_nets $reports/eco_update_drc.rpt]
    if {[llength $faulty]} {
        foreach net $faulty {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: [llength $faulty] nets of router violations routed again"
        detailed_route \
            -output_drc      $reports/eco_update_drc.rpt \
            -droute_end_iter $setting(route_end_iteration) \
            -verbose         1
    }
    puts "route: [llength [violation_nets $reports/eco_update_drc.rpt]] nets with router violations"
    filler_placement $tech(fill_cells)
    global_connect
    check_placement -verbose

    save_stage final
    extract
    report_corners eco
} else {
    puts "eco: the frozen design meets timing under the update, no cell repaired"
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set counts [dict create added 0 removed 0 resized 0 moved 0]
set now [dict create]
foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} {
        continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $start $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start $name] master origin orient
    if {$master ne [[$inst getMaster] getName]} {
        dict incr counts resized
    } elseif {$origin ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
        dict incr counts moved
    }
}
dict for {name state} $start {
    if {![dict exists $now $name]} {
        dict incr counts removed
    }
}
set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
        incr left
    }
}
puts "eco: [dict size $start] frozen cells, [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved, $left banned left"

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

if {[llength [info procs check_cluster_constraints]]} {
    check_cluster_constraints
} else {
    check_constraints
}
check_macros
check_spares
check_supplies
check_grid

report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/eco_update_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded                               > $reports/eco_update_hold.rpt
report_design_area
report_corners final
