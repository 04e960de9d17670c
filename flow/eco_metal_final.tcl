# ----------------------------------------------------------------------------
# eco_metal_final.tcl   Netlist, database and checks of the spliced DEF
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set reports $build/reports

set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $tech(tech_lef) $tech(cell_lefs) $tech(macro_lefs) $block_lefs] {
    read_lef $lef
}
foreach library [concat $tech(libs,slow) $tech(macro_libs)] {
    read_liberty $library
}
if {[info exists ::env(PARTITION_VIEWS)]} {
    read_liberty [file join $::env(PARTITION_VIEWS) tsc_partition_slow.lib]
}
read_def $build/final.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------

# A DEF carries no dont_touch, so the spare gates and their tie cells get it
# back, used or not. The spare flops never carry it.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "metal: $kept spare gates and tie cells kept dont_touch"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set handle [open $build/touched.txt]
set touched [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# Rules are checked over the touched nets' extent and a margin around it,
# with every neighbour's wiring in place
set margin [ord::microns_to_dbu 2.0]
set area {}
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![llength $area]} {
        set area $edges
    } else {
        set area [list [expr {min([lindex $area 0], [lindex $edges 0])}] [expr {min([lindex $area 1], [lindex $edges 1])}] \
                       [expr {max([lindex $area 2], [lindex $edges 2])}] [expr {max([lindex $area 3], [lindex $edges 3])}]]
    }
}
if {[llength $area]} {
    set area [list [expr {[lindex $area 0] - $margin}] [expr {[lindex $area 1] - $margin}] \
                   [expr {[lindex $area 2] + $margin}] [expr {[lindex $area 3] + $margin}]]
    drt::check_drc -output_file $reports/metal_final_drc.rpt -box $area
    set handle [open $reports/metal_final_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $handle]]
    close $handle
    puts "route: $violations rule violations within [lmap value $area {ord::dbu_to_microns $value}] um"
    if {$violations > 0} {
        error "route: $violations rule violations around the touched nets"
    }
}

set faults [check_wiring]
puts "route: $faults wiring faults"
if {$faults > 0} {
    error "route: $faults wiring faults in the spliced layout"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db      $build/final.odb
write_verilog $build/final.v
