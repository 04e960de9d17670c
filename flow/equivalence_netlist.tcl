# ----------------------------------------------------------------------------
# equivalence_netlist.tcl   Netlist copy for the equivalence check
# ----------------------------------------------------------------------------

source flow/common.tcl

read_libraries
read_db $build/$::env(EQUIVALENCE_STAGE).odb

# The scan outputs are tied low in the RTL, so they leave both sides of the
# check; scan_en and test_mode are held off by the job instead
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        $term disconnect
        odb::dbBTerm_destroy $term
    }
}

# Taps and end caps have no function and no timing view
write_verilog -remove_cells [list $tech(tap_cell)] $::env(EQUIVALENCE_NETLIST)
