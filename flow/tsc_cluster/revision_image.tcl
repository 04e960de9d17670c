# ----------------------------------------------------------------------------
# revision_image.tcl   Picture of a metal-only patch on the cluster
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Used spares and rerouted nets
# ----------------------------------------------------------------------------

set spares {}
set handle [open $::env(IMAGE_MAP)]
foreach line [lrange [split [read $handle] "\n"] 1 end] {
    if {[llength $line] >= 3} {
        lappend spares [lindex $line 2]
    }
}
close $handle

set handle [open $::env(IMAGE_NETS)]
set nets [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# The picture frames every used spare and the pins of every rerouted net,
# with a margin
set boxes {}
foreach name $spares {
    lappend boxes [[$block findInst $name] getBBox]
}
foreach name $nets {
    lappend boxes [[$block findNet $name] getTermBBox]
}
set margin [ord::microns_to_dbu 6.0]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
set frame [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
puts "image: [llength $spares] spares and [llength $nets] nets in [format {%.1f %.1f %.1f %.1f} {*}$frame] um"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Used spares in the fourth highlight colour and the rerouted nets in the
# first, over the cells; other nets and fill stay hidden
set view {
    gui::set_display_controls "Nets/*"               visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar"       visible true
    foreach name $spares {
        select -type Inst -name $name -highlight 3
    }
    foreach name $nets {
        select -type Net -name $name -highlight 0
    }
    save_image -area $frame -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
