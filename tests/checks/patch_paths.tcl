# ----------------------------------------------------------------------------
# patch_paths.tcl   Worst slack through each patched net
# ----------------------------------------------------------------------------

source tests/checks/sta_load.tcl

set handle [open $::env(CHECK_NETS)]
set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

# Setup at the slow corner, hold at the fast one
set type [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Tie nets of used spares carry no path
set failed 0
set timed 0
foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts "CHECK FAIL: net $name is not in the netlist"
        exit 1
    }
    set path [find_timing_paths -through $net -path_delay $type -group_path_count 1]
    if {$path eq ""} {
        continue
    }
    incr timed
    set slack [expr {[get_property $path slack] * 1.0}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "path: %-26s %s %8.1f ps to %s" $name $kind $slack $endpoint]
    if {$slack < 0} {
        puts "CHECK FAIL: $kind slack of $slack ps through $name"
        set failed 1
    }
}
if {!$timed} {
    puts "CHECK FAIL: no timed path through the [llength $names] nets"
    exit 1
}
puts "path: $timed of [llength $names] nets timed, $kind"
if {$failed} {
    exit 1
}
puts "CHECK PASS: $kind slack through every patched net is 0 or more"
