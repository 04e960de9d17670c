# ----------------------------------------------------------------------------
# clock_arrivals.tcl   Clock arrival at every register of clk
# ----------------------------------------------------------------------------

source tests/checks/sta_load.tcl

# Latest rising arrival of each clock pin, from the clk port, in ps
set sinks [all_registers -clock clk -clock_pins]
if {![llength $sinks]} {
    puts "CHECK FAIL: no register of clk in $top"
    exit 1
}
set out [open $::env(CHECK_OUT) w]
puts $out "pin\tcell\tarrival_ps"
foreach pin $sinks {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $out "[get_full_name $pin]\t$cell\t[get_property $pin arrival_max_rise]"
}
close $out
puts "arrivals: [llength $sinks] clock pins at the $corner corner"
