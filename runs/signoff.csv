name,figure,value
vmu_slice,bench_cycles,6047
vmu_slice,bench_mt_load_latency_cycles,8
vmu_slice,bench_mt_loads_per_100_cycles,332
vmu_slice,bench_stream_bits_per_cycle,256
vmu_slice,bench_vector_load_latency_cycles,8
vmu_slice,bench_workload_cycles,3000
vmu_slice,bench_workload_end_ns,4221
vmu_slice,bench_workload_start_ns,1221
vmu_slice,cell_area_um2,5375.85
vmu_slice,core_area_um2,14742.6
vmu_slice,die_area_um2,15271.8
vmu_slice,excepted_endpoints,0
vmu_slice,exceptions,4
vmu_slice,hold_slack_ns,0.009681
vmu_slice,period_ns,1
vmu_slice,power_mw,32.6419
vmu_slice,setup_slack_ns,0.074461
vmu_slice,synth_cells,21087
vmu_slice,timed_endpoints,33284
vmu_slice,wire_length_um,249678
vmu_slice_1200,bench_cycles,6047
vmu_slice_1200,bench_mt_load_latency_cycles,8
vmu_slice_1200,bench_mt_loads_per_100_cycles,332
vmu_slice_1200,bench_stream_bits_per_cycle,256
vmu_slice_1200,bench_vector_load_latency_cycles,8
vmu_slice_1200,bench_workload_cycles,3000
vmu_slice_1200,bench_workload_end_ns,4221
vmu_slice_1200,bench_workload_start_ns,1221
vmu_slice_1200,cell_area_um2,5344.75
vmu_slice_1200,core_area_um2,14742.6
vmu_slice_1200,die_area_um2,15271.8
vmu_slice_1200,excepted_endpoints,0
vmu_slice_1200,exceptions,4
vmu_slice_1200,hold_slack_ns,0.010125
vmu_slice_1200,period_ns,0.833
vmu_slice_1200,power_mw,38.8254
vmu_slice_1200,setup_slack_ns,0.042161
vmu_slice_1200,synth_cells,21310
vmu_slice_1200,timed_endpoints,33284
vmu_slice_1200,wire_length_um,253217
yarrow_vmu,bench_cycles,6047
yarrow_vmu,bench_mt_load_latency_cycles,8
yarrow_vmu,bench_mt_loads_per_100_cycles,332
yarrow_vmu,bench_stream_bits_per_cycle,256
yarrow_vmu,bench_vector_load_latency_cycles,8
yarrow_vmu,bench_workload_cycles,3000
yarrow_vmu,bench_workload_end_ns,4221
yarrow_vmu,bench_workload_start_ns,1221
yarrow_vmu,cell_area_um2,9630.4
yarrow_vmu,core_area_um2,91890.9
yarrow_vmu,die_area_um2,92065.6
yarrow_vmu,excepted_endpoints,54
yarrow_vmu,exceptions,17
yarrow_vmu,hold_slack_ns,0.011551
yarrow_vmu,max_delays_ns,1
yarrow_vmu,period_ns,1
yarrow_vmu,power_mw,169.525
yarrow_vmu,setup_slack_ns,0.040914
yarrow_vmu,synth_cells,48013
yarrow_vmu,timed_endpoints,79527
yarrow_vmu,wire_length_um,669475
yarrow_vmu_1200,bench_cycles,6047
yarrow_vmu_1200,bench_mt_load_latency_cycles,8
yarrow_vmu_1200,bench_mt_loads_per_100_cycles,332
yarrow_vmu_1200,bench_stream_bits_per_cycle,256
yarrow_vmu_1200,bench_vector_load_latency_cycles,8
yarrow_vmu_1200,bench_workload_cycles,3000
yarrow_vmu_1200,bench_workload_end_ns,4221
yarrow_vmu_1200,bench_workload_start_ns,1221
yarrow_vmu_1200,cell_area_um2,9760.14
yarrow_vmu_1200,core_area_um2,91890.9
yarrow_vmu_1200,die_area_um2,92065.6
yarrow_vmu_1200,excepted_endpoints,54
yarrow_vmu_1200,exceptions,17
yarrow_vmu_1200,hold_slack_ns,0.007401
yarrow_vmu_1200,max_delays_ns,0.833
yarrow_vmu_1200,period_ns,0.833
yarrow_vmu_1200,power_mw,202.448
yarrow_vmu_1200,setup_slack_ns,0.005752
yarrow_vmu_1200,synth_cells,48639
yarrow_vmu_1200,timed_endpoints,79527
yarrow_vmu_1200,wire_length_um,675705
