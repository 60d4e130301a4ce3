name,figure,value
viu_cluster-base_eco,bench_cycles,872
viu_cluster-base_eco,bench_dot_latency_cycles,6
viu_cluster-base_eco,bench_int8_macs_per_cycle,64
viu_cluster-base_eco,bench_ops_per_cycle,2
viu_cluster-base_eco,cell_area_um2,6075.82
viu_cluster-base_eco,core_area_um2,101484
viu_cluster-base_eco,die_area_um2,102153
viu_cluster-base_eco,excepted_endpoints,24
viu_cluster-base_eco,exceptions,5
viu_cluster-base_eco,hold_slack_ns,0.008048
viu_cluster-base_eco,max_delays_ns,1.111
viu_cluster-base_eco,period_ns,1.111
viu_cluster-base_eco,power_mw,291.37
viu_cluster-base_eco,setup_slack_ns,0.01482
viu_cluster-base_eco,synth_cells,35500
viu_cluster-base_eco,timed_endpoints,31443
viu_cluster-base_eco,wire_length_um,801527
viu_cluster-narrow_eco,bench_cycles,872
viu_cluster-narrow_eco,bench_dot_latency_cycles,6
viu_cluster-narrow_eco,bench_int8_macs_per_cycle,64
viu_cluster-narrow_eco,bench_ops_per_cycle,2
viu_cluster-narrow_eco,cell_area_um2,6018.59
viu_cluster-narrow_eco,core_area_um2,94357.3
viu_cluster-narrow_eco,die_area_um2,95002.6
viu_cluster-narrow_eco,excepted_endpoints,24
viu_cluster-narrow_eco,exceptions,5
viu_cluster-narrow_eco,hold_slack_ns,0.00466
viu_cluster-narrow_eco,max_delays_ns,1.111
viu_cluster-narrow_eco,period_ns,1.111
viu_cluster-narrow_eco,power_mw,292.283
viu_cluster-narrow_eco,setup_slack_ns,0.020238
viu_cluster-narrow_eco,synth_cells,35500
viu_cluster-narrow_eco,timed_endpoints,31443
viu_cluster-narrow_eco,wire_length_um,778216
viu_slice-base,bench_cycles,872
viu_slice-base,bench_dot_latency_cycles,6
viu_slice-base,bench_int8_macs_per_cycle,64
viu_slice-base,bench_ops_per_cycle,2
viu_slice-base,cell_area_um2,3291.95
viu_slice-base,core_area_um2,8227.58
viu_slice-base,die_area_um2,8429.57
viu_slice-base,excepted_endpoints,0
viu_slice-base,exceptions,1
viu_slice-base,hold_slack_ns,0.011081
viu_slice-base,period_ns,1.111
viu_slice-base,power_mw,35.2589
viu_slice-base,setup_slack_ns,0.017151
viu_slice-base,synth_cells,24237
viu_slice-base,timed_endpoints,9074
viu_slice-base,wire_length_um,157088
viu_slice-narrow,bench_cycles,872
viu_slice-narrow,bench_dot_latency_cycles,6
viu_slice-narrow,bench_int8_macs_per_cycle,64
viu_slice-narrow,bench_ops_per_cycle,2
viu_slice-narrow,cell_area_um2,3282.28
viu_slice-narrow,core_area_um2,7647.71
viu_slice-narrow,die_area_um2,7839.37
viu_slice-narrow,excepted_endpoints,0
viu_slice-narrow,exceptions,1
viu_slice-narrow,hold_slack_ns,0.014487
viu_slice-narrow,period_ns,1.111
viu_slice-narrow,power_mw,35.3752
viu_slice-narrow,setup_slack_ns,0.021315
viu_slice-narrow,synth_cells,24237
viu_slice-narrow,timed_endpoints,9074
viu_slice-narrow,wire_length_um,159775
