# ----------------------------------------------------------------------------
# eco_metal_route.tcl   Touched nets routed with all other wiring held
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level/settings.tcl
set reports $build/reports
file mkdir $reports

# The session starts from the DEF: turning wires into special wiring in a
# session loaded from the database crashed the tool
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $tech(tech_lef) $tech(cell_lefs) $tech(macro_lefs) $block_lefs] {
    read_lef $lef
}
read_def $build/patched.def
set block [ord::get_db_block]

set handle [open $build/touched.txt]
set touched [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# Every other net becomes special, with its segments and vias as special
# wiring. The router treats special wiring as fixed; routed wires of plain
# nets, even FIXED ones, it moves to make way, the clock trunk included.
set shape   [odb::dbShape]
set held    0
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unwired
    }
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring, $unwired of them without wires, [llength $touched] to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $setting(signal_layers) -clock $setting(clock_layers)
global_route -congestion_report_file $reports/metal_congestion.rpt

# Antennas are cured with metal bridges alone, since a diode is a new cell
set top_layer {}
if {[info exists setting(route_top_layer)]} {
    set top_layer [list -top_routing_layer $setting(route_top_layer)]
}
detailed_route \
    -output_drc      $reports/metal_route_drc.rpt \
    {*}$top_layer \
    -droute_end_iter $setting(route_end_iteration) \
    -bridge_antennas \
    -verbose         1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations router violations on the touched nets"
if {$violations > 0} {
    error "route: the touched nets are left with $violations violations"
}
write_def $build/scratch.def
