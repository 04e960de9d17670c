# ----------------------------------------------------------------------------
# patch_nets.tcl   Routed load and slew of patched nets
# ----------------------------------------------------------------------------

source tests/checks/sta_load.tcl

set handle [open $::env(CHECK_NETS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# ----------------------------------------------------------------------------
# Slew at every pin of each net
# ----------------------------------------------------------------------------

# Tie nets of used spares are left with no load, so they carry no slew
set lines {}
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "CHECK FAIL: net $name is not in the netlist"
        exit 1
    }
    set worst 0.0
    set worst_pin ""
    set driver ""
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
            continue
        }
        incr loads
        foreach rise {rise fall} {
            set slew [get_property $pin slew_max_$rise]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    if {!$loads} {
        continue
    }
    sta::redirect_string_begin
    report_net -digits 3 $name
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
        puts "CHECK FAIL: no total capacitance in the report of net $name"
        exit 1
    }
    set load [expr {$high ne "" ? $high : $low}]
    lappend lines [format "patch: %-26s %-34s %2d loads %7.2f fF %7.1f ps at %s" \
        $name $driver $loads $load $worst $worst_pin]
}
foreach line $lines {
    puts $line
}
puts "patch: [llength $lines] nets with loads of [llength $names] routed"
