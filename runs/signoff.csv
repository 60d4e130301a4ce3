name,figure,value
viu_slice-base,bench_cycles,872
viu_slice-base,bench_dot_latency_cycles,6
viu_slice-base,bench_int8_macs_per_cycle,64
viu_slice-base,bench_ops_per_cycle,2
viu_slice-base,cell_area_um2,3291.95
viu_slice-base,core_area_um2,8227.58
viu_slice-base,die_area_um2,8429.57
viu_slice-base,excepted_endpoints,0
viu_slice-base,exceptions,2
viu_slice-base,hold_slack_ns,0.011081
viu_slice-base,period_ns,1.111
viu_slice-base,power_mw,35.2589
viu_slice-base,setup_slack_ns,0.017151
viu_slice-base,synth_cells,24237
viu_slice-base,timed_endpoints,7412
viu_slice-base,wire_length_um,157088
