# ----------------------------------------------------------------------------
# congestion.tcl   Global route and channel track usage
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage placed

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -allow_congestion -congestion_report_file $reports/congestion_gcells.rpt \
    -guide_file $build/placed.guide

# ----------------------------------------------------------------------------
# Channel usage
# ----------------------------------------------------------------------------

set channel_report $reports/congestion.rpt
source flow/tsc_cluster/channels.tcl
