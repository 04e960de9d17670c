# ----------------------------------------------------------------------------
# channel_budget.tcl   Channel delays at the partition pins, one corner
# ----------------------------------------------------------------------------

source $::env(TECH_TCL)

set database $::env(CHANNEL_DB)
set spef     $::env(CHANNEL_SPEF)
set out      $::env(CHANNEL_OUT)
set corner   $::env(CHANNEL_CORNER)

# The longest paths at the slow corner give the input budget, the shortest
# at the fast corner the least input delay
set side [expr {$corner eq "fast" ? "min" : "max"}]

foreach library [concat $tech(libs,$corner) $tech(macro_libs)] {
    read_liberty $library
}
read_liberty [file join $::env(PARTITION_VIEWS) tsc_partition_$corner.lib]
read_db $database

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
source $tech(set_rc)
read_spef $spef

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------

# An input's channel delay runs from the launching register's clock pin to
# the partition pin, clock-to-output included. The launch clock arrival is
# given beside it, since the partition's budget counts from the mean arrival
# at its own registers.
set groups {
    "broadcast tree and control" {tree_* ctl_*}
    "document bus"               {doc_*}
    "score requests"             {score_read score_addr*}
    "core reset"                 {rst_n}
}

file mkdir [file dirname $out]
set report [open $out w]
proc emit {text} {
    global report
    puts $report $text
    puts $text
}

emit "channel: $corner corner, [expr {$side eq "max" ? "longest" : "shortest"}] paths"
emit [format "channel: %-28s %9s %9s  %s" group delay launch "worst pin"]
foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet g_partition*u_partition/$pattern]
    }
    if {![llength $pins]} {
        puts "channel: group '$name' matches no partition pin"
        exit 1
    }
    set worst [expr {$side eq "max" ? -1.0 : 1e9}]
    foreach end [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1] {
        set points [get_property $end points]
        set launch [get_property [lindex $points 0] arrival]
        set delay  [expr {[get_property [lindex $points end] arrival] - $launch}]
        if {($side eq "max" && $delay > $worst) || ($side eq "min" && $delay < $worst)} {
            set worst $delay
            set worst_launch $launch
            set worst_pin [get_full_name [get_property $end endpoint]]
        }
    }
    emit [format "channel: %-28s %9.1f %9.1f  %s" $name $worst $worst_launch $worst_pin]
}
close $report
