# ----------------------------------------------------------------------------
# report_timing.tcl   Placed timing under one kit variant's RC
# ----------------------------------------------------------------------------

source flow/common.tcl

load_stage placed
estimate_parasitics -placement

puts "timing: variant $tech(variant), wire capacitance x $tech(capacitance_scale)"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
