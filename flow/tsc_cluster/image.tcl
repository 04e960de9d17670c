# ----------------------------------------------------------------------------
# image.tcl   Layout picture of the placed cluster
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, partitions and pins; the supply grid, rails and taps stay hidden,
# so that the placement shows, and the spare groups are highlighted. The
# viewer runs off screen.
set view {
    gui::fit
    gui::set_display_controls "Nets/Power"           visible false
    gui::set_display_controls "Nets/Ground"          visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar"       visible true
    select -type Inst -name spare_* -highlight 0
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
}
gui::show $view false
