# ----------------------------------------------------------------------------
# image.tcl   Layout picture of one stage
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
