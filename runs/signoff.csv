name,figure,value
iqm,bench_grant_latency_cycles,5
iqm,bench_stream_1cell_gbps,512
iqm,bench_stream_2cell_gbps,512
iqm,bench_stream_5cell_gbps,512
iqm,bench_throughput_gbps,510.3
iqm,bench_window_end_ns,16412
iqm,bench_window_start_ns,4412
iqm,cell_area_um2,11169.8
iqm,core_area_um2,72830.4
iqm,die_area_um2,75282.2
iqm,excepted_endpoints,1968
iqm,exceptions,8
iqm,hold_slack_ns,0.010075
iqm,max_delays_ns,1
iqm,period_ns,1
iqm,power_mw,236.971
iqm,setup_slack_ns,0.002048
iqm,synth_cells,70869
iqm,timed_endpoints,55966
iqm,wire_length_um,918530
iqm_eco,bench_grant_latency_cycles,5
iqm_eco,bench_stream_1cell_gbps,512
iqm_eco,bench_stream_2cell_gbps,512
iqm_eco,bench_stream_5cell_gbps,512
iqm_eco,bench_throughput_gbps,510.3
iqm_eco,bench_window_end_ns,16412
iqm_eco,bench_window_start_ns,4412
iqm_eco,cell_area_um2,11170.1
iqm_eco,core_area_um2,72830.4
iqm_eco,die_area_um2,75282.2
iqm_eco,eco_instance_changes,9
iqm_eco,excepted_endpoints,1968
iqm_eco,exceptions,8
iqm_eco,hold_slack_ns,0.010075
iqm_eco,max_delays_ns,1
iqm_eco,period_ns,1
iqm_eco,power_mw,236.973
iqm_eco,setup_slack_ns,0.002048
iqm_eco,synth_cells,71095
iqm_eco,timed_endpoints,55970
iqm_eco,wire_length_um,918419
