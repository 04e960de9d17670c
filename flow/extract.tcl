# ----------------------------------------------------------------------------
# extract.tcl   Routed parasitics with the kit's rules
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $tech(tech_lef) $tech(cell_lefs) $tech(macro_lefs) $block_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Cut resistance
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so each takes the kit's
# value from the layer RC file, converted from kilohms to ohms
set handle [open $tech(set_rc)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $handle

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $::env(EXTRACT_SPEF)
