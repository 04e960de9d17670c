# ----------------------------------------------------------------------------
# eco_plant.tcl   Banned cells planted in a frozen database copy
# ----------------------------------------------------------------------------

source flow/common.tcl

read_db $::env(FROZEN_DIR)/final.odb

set block  [ord::get_db_block]
set db     [ord::get_db]
set banned [lsearch -all -inline -not $tech(dont_use) {*\**}]

# ----------------------------------------------------------------------------
# Planted cells
# ----------------------------------------------------------------------------

# The planted cells are new ones in filler space, so the copy holds them
# whatever gates synthesis and repair chose. Each of the three SLVT cells
# has an allowed LVT twin of the same footprint, and the six-input gate has
# none, so the ECO must swap three and split one. A tie drives the chain,
# and the gate's output drives nothing.
set planted {
    planted_tie        TIELOx1_ASAP7_75t_R     -
    planted_inverter_0 INVxp33_ASAP7_75t_SL    swap
    planted_inverter_1 INVxp67_ASAP7_75t_SL    swap
    planted_buffer     HB1xp67_ASAP7_75t_SL    swap
    planted_gate       AOI33xp33_ASAP7_75t_R   split
}
set wiring {
    planted_low   {planted_tie L}        {planted_inverter_0 A planted_gate B1 planted_gate B2 planted_gate B3}
    planted_net_0 {planted_inverter_0 Y} {planted_inverter_1 A}
    planted_net_1 {planted_inverter_1 Y} {planted_buffer A}
    planted_net_2 {planted_buffer Y}     {planted_gate A1 planted_gate A2 planted_gate A3}
    planted_out   {planted_gate Y}       {}
}

set width 0
foreach {name master action} $planted {
    if {[$db findMaster $master] eq "NULL"} {
        error "plant: no cell $master in the kit"
    }
    if {($action ne "-") != ($master in $banned)} {
        error "plant: $master is [expr {$action eq "-" ? "banned" : "not banned"}] in the update"
    }
    incr width [[$db findMaster $master] getWidth]
}

# ----------------------------------------------------------------------------
# Filler space
# ----------------------------------------------------------------------------

proc physical_only {inst} {
    set master [$inst getMaster]
    return [expr {[$master isFiller] || [string match DECAP* [$master getName]]}]
}

# Runs of abutting fill and decap cells in each row, the run nearest the
# core's centre wide enough for every planted cell
set rows [dict create]
foreach inst [$block getInsts] {
    if {[physical_only $inst]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set chosen   {}
set distance {}
dict for {y cells} $rows {
    set run {}
    set right {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell left end inst
        if {$right ne {} && $left != $right} {
            set run {}
        }
        lappend run $cell
        set right $end
        while {[llength $run] > 1 && $right - [lindex $run 1 0] >= $width} {
            set run [lrange $run 1 end]
        }
        set start [lindex $run 0 0]
        if {$right - $start >= $width} {
            set away [expr {abs(($start + $right) / 2 - $centre_x) + abs($y - $centre_y)}]
            if {$distance eq {} || $away < $distance} {
                set chosen   $run
                set distance $away
            }
        }
    }
}
if {![llength $chosen]} {
    error "plant: no row has [ord::dbu_to_microns $width] um of abutting filler space"
}

set x      [lindex $chosen 0 0]
set y      [[[lindex $chosen 0 2] getBBox] yMin]
set orient [[lindex $chosen 0 2] getOrient]
foreach cell $chosen {
    odb::dbInst_destroy [lindex $cell 2]
}

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------

foreach {name master action} $planted {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    puts "plant: $name $master at [ord::dbu_to_microns [lindex [$inst getLocation] 0]]\
        [ord::dbu_to_microns $y] um[expr {$action eq "-" ? "" : ", to $action"}]"
}

foreach {net driver loads} $wiring {
    set wire [odb::dbNet_create $block $net]
    foreach {name pin} [concat $driver $loads] {
        [[$block findInst $name] findITerm $pin] connect $wire
    }
}
global_connect

set swaps  [llength [lsearch -all -exact $planted swap]]
set splits [llength [lsearch -all -exact $planted split]]
puts "plant: $swaps banned instances to swap to a twin, $splits to split, [llength $chosen] fill cells removed"

save_stage final
