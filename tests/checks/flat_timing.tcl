# ----------------------------------------------------------------------------
# flat_timing.tcl   Flat timing across the hierarchy, one mode and corner
# ----------------------------------------------------------------------------

source tests/checks/sta_load.tcl

if {![llength $partitions]} {
    puts "CHECK FAIL: no partition SPEF was read, so the timing is not flat"
    exit 1
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set failed 0
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    puts [format "flat: %-5s %-4s %-5s worst %8.1f ps  total %10.1f ps" $mode $corner $check $worst $total]
    if {$worst < 0} {
        set failed 1
    }
}

# Worst paths, with the partition boundary on them
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
    > $::env(CHECK_OUT)
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins} \
    >> $::env(CHECK_OUT)

if {$failed} {
    puts "FLAT FAIL: $mode $corner has negative slack, paths in $::env(CHECK_OUT)"
    exit 1
}
puts "FLAT PASS: $mode $corner"
