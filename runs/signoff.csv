name,figure,value
iqm,bench_grant_latency_cycles,5
iqm,bench_stream_1cell_gbps,512
iqm,bench_stream_2cell_gbps,512
iqm,bench_stream_5cell_gbps,512
iqm,bench_throughput_gbps,510.3
iqm,bench_window_end_ns,16412
iqm,bench_window_start_ns,4412
iqm,cell_area_um2,10761.2
iqm,core_area_um2,72830.4
iqm,die_area_um2,75282.2
iqm,excepted_endpoints,1964
iqm,exceptions,8
iqm,hold_slack_ns,0.010072
iqm,max_delays_ns,1
iqm,period_ns,1
iqm,power_mw,236.602
iqm,setup_slack_ns,-0.016453
iqm,synth_cells,68943
iqm,timed_endpoints,53644
iqm,wire_length_um,901799
