# ----------------------------------------------------------------------------
# route_channels.tcl   Channel track usage at global route
# ----------------------------------------------------------------------------

set channel_report $reports/route_channels.rpt
source flow/tsc_cluster/channels.tcl
