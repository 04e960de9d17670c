name,figure,value
tsc_cluster,bench_workload_cycles,4640
tsc_cluster,bench_workload_trees,8
tsc_cluster,cell_area_um2,3898.36
tsc_cluster,core_area_um2,168804
tsc_cluster,die_area_um2,168804
tsc_cluster,excepted_endpoints,2550
tsc_cluster,exceptions,15
tsc_cluster,hold_slack_ns,0.012115
tsc_cluster,max_delays_ns,4.9
tsc_cluster,period_ns,0.943
tsc_cluster,power_mw,743.275
tsc_cluster,scoring_overhead_cycles,4128
tsc_cluster,setup_slack_ns,0.120782
tsc_cluster,synth_cells,15122
tsc_cluster,timed_endpoints,29472
tsc_cluster,wire_length_um,798155
tsc_cluster_grade,bench_workload_cycles,4640
tsc_cluster_grade,bench_workload_trees,8
tsc_cluster_grade,cell_area_um2,3898.5
tsc_cluster_grade,core_area_um2,168804
tsc_cluster_grade,die_area_um2,168804
tsc_cluster_grade,eco_changed_pct,0.00365137
tsc_cluster_grade,excepted_endpoints,2550
tsc_cluster_grade,exceptions,15
tsc_cluster_grade,hold_slack_ns,0.01143
tsc_cluster_grade,max_delays_ns,4.9
tsc_cluster_grade,period_ns,0.833
tsc_cluster_grade,power_mw,796.34
tsc_cluster_grade,scoring_overhead_cycles,4128
tsc_cluster_grade,setup_slack_ns,0.000264
tsc_cluster_grade,synth_cells,15122
tsc_cluster_grade,timed_endpoints,29472
tsc_cluster_grade,wire_length_um,798161
tsc_cluster_revb,bench_workload_cycles,4640
tsc_cluster_revb,bench_workload_trees,8
tsc_cluster_revb,cell_area_um2,3898.5
tsc_cluster_revb,core_area_um2,168804
tsc_cluster_revb,die_area_um2,168804
tsc_cluster_revb,excepted_endpoints,2550
tsc_cluster_revb,exceptions,15
tsc_cluster_revb,hold_slack_ns,0.01143
tsc_cluster_revb,max_delays_ns,4.9
tsc_cluster_revb,period_ns,0.943
tsc_cluster_revb,power_mw,744.596
tsc_cluster_revb,scoring_overhead_cycles,4128
tsc_cluster_revb,setup_slack_ns,0.100591
tsc_cluster_revb,synth_cells,15125
tsc_cluster_revb,timed_endpoints,29472
tsc_cluster_revb,wire_length_um,798463
tsc_cluster_revb_grade,bench_workload_cycles,4640
tsc_cluster_revb_grade,bench_workload_trees,8
tsc_cluster_revb_grade,cell_area_um2,3898.5
tsc_cluster_revb_grade,core_area_um2,168804
tsc_cluster_revb_grade,die_area_um2,168804
tsc_cluster_revb_grade,excepted_endpoints,2550
tsc_cluster_revb_grade,exceptions,15
tsc_cluster_revb_grade,hold_slack_ns,0.01143
tsc_cluster_revb_grade,max_delays_ns,4.9
tsc_cluster_revb_grade,period_ns,0.833
tsc_cluster_revb_grade,power_mw,796.34
tsc_cluster_revb_grade,scoring_overhead_cycles,4128
tsc_cluster_revb_grade,setup_slack_ns,0.000263
tsc_cluster_revb_grade,synth_cells,15125
tsc_cluster_revb_grade,timed_endpoints,29472
tsc_cluster_revb_grade,wire_length_um,798463
tsc_cluster_revc,bench_workload_cycles,4640
tsc_cluster_revc,bench_workload_trees,8
tsc_cluster_revc,cell_area_um2,3898.5
tsc_cluster_revc,core_area_um2,168804
tsc_cluster_revc,die_area_um2,168804
tsc_cluster_revc,excepted_endpoints,2552
tsc_cluster_revc,exceptions,15
tsc_cluster_revc,hold_slack_ns,0.01143
tsc_cluster_revc,max_delays_ns,4.9
tsc_cluster_revc,period_ns,0.943
tsc_cluster_revc,power_mw,744.597
tsc_cluster_revc,scoring_overhead_cycles,4128
tsc_cluster_revc,setup_slack_ns,0.100597
tsc_cluster_revc,synth_cells,15215
tsc_cluster_revc,timed_endpoints,29474
tsc_cluster_revc,wire_length_um,798590
tsc_cluster_revc_grade,bench_workload_cycles,4640
tsc_cluster_revc_grade,bench_workload_trees,8
tsc_cluster_revc_grade,cell_area_um2,3898.5
tsc_cluster_revc_grade,core_area_um2,168804
tsc_cluster_revc_grade,die_area_um2,168804
tsc_cluster_revc_grade,excepted_endpoints,2552
tsc_cluster_revc_grade,exceptions,15
tsc_cluster_revc_grade,hold_slack_ns,0.01143
tsc_cluster_revc_grade,max_delays_ns,4.9
tsc_cluster_revc_grade,period_ns,0.833
tsc_cluster_revc_grade,power_mw,796.342
tsc_cluster_revc_grade,scoring_overhead_cycles,4128
tsc_cluster_revc_grade,setup_slack_ns,0.000259
tsc_cluster_revc_grade,synth_cells,15215
tsc_cluster_revc_grade,timed_endpoints,29474
tsc_cluster_revc_grade,wire_length_um,798590
tsc_cluster_update,bench_workload_cycles,4640
tsc_cluster_update,bench_workload_trees,8
tsc_cluster_update,cell_area_um2,3898.5
tsc_cluster_update,core_area_um2,168804
tsc_cluster_update,die_area_um2,168804
tsc_cluster_update,eco_changed_pct,0.00365137
tsc_cluster_update,excepted_endpoints,2550
tsc_cluster_update,exceptions,15
tsc_cluster_update,hold_slack_ns,0.01143
tsc_cluster_update,max_delays_ns,4.9
tsc_cluster_update,period_ns,0.943
tsc_cluster_update,power_mw,744.595
tsc_cluster_update,scoring_overhead_cycles,4128
tsc_cluster_update,setup_slack_ns,0.100661
tsc_cluster_update,synth_cells,15122
tsc_cluster_update,timed_endpoints,29472
tsc_cluster_update,wire_length_um,798161
tsc_partition,bench_workload_cycles,4640
tsc_partition,bench_workload_trees,8
tsc_partition,cell_area_um2,2348.81
tsc_partition,core_area_um2,15695.1
tsc_partition,die_area_um2,16241
tsc_partition,excepted_endpoints,0
tsc_partition,exceptions,4
tsc_partition,hold_slack_ns,0.008676
tsc_partition,period_ns,0.943
tsc_partition,power_mw,91.1075
tsc_partition,setup_slack_ns,0.204152
tsc_partition,synth_cells,9237
tsc_partition,timed_endpoints,18412
tsc_partition,wire_length_um,132034
tsc_partition_grade,bench_workload_cycles,4640
tsc_partition_grade,bench_workload_trees,8
tsc_partition_grade,cell_area_um2,2348.81
tsc_partition_grade,core_area_um2,15695.1
tsc_partition_grade,die_area_um2,16241
tsc_partition_grade,eco_changed_pct,0
tsc_partition_grade,excepted_endpoints,0
tsc_partition_grade,exceptions,4
tsc_partition_grade,hold_slack_ns,0.011447
tsc_partition_grade,period_ns,0.833
tsc_partition_grade,power_mw,97.4297
tsc_partition_grade,setup_slack_ns,0.078692
tsc_partition_grade,synth_cells,9237
tsc_partition_grade,timed_endpoints,18412
tsc_partition_grade,wire_length_um,132034
tsc_partition_update,bench_workload_cycles,4640
tsc_partition_update,bench_workload_trees,8
tsc_partition_update,cell_area_um2,2348.81
tsc_partition_update,core_area_um2,15695.1
tsc_partition_update,die_area_um2,16241
tsc_partition_update,eco_changed_pct,0
tsc_partition_update,excepted_endpoints,0
tsc_partition_update,exceptions,4
tsc_partition_update,hold_slack_ns,0.011447
tsc_partition_update,period_ns,0.943
tsc_partition_update,power_mw,91.1977
tsc_partition_update,setup_slack_ns,0.188692
tsc_partition_update,synth_cells,9237
tsc_partition_update,timed_endpoints,18412
tsc_partition_update,wire_length_um,132034
