name,figure,value
wfp_part,bench_idle_end_ns,2423
wfp_part,bench_idle_start_ns,203
wfp_part,bench_latency_cycles,28
wfp_part,bench_quarter_end_ns,1569
wfp_part,bench_quarter_start_ns,88
wfp_part,bench_stream_cycles,619
wfp_part,bench_stream_intervals,39
wfp_part,bench_workload_end_ns,794
wfp_part,bench_workload_start_ns,88
wfp_part,cell_area_um2,5243.71
wfp_part,core_area_um2,15371.3
wfp_part,die_area_um2,16461.2
wfp_part,excepted_endpoints,0
wfp_part,exceptions,8
wfp_part,hold_slack_ns,0.011411
wfp_part,period_ns,0.888889
wfp_part,power_mw,42.8934
wfp_part,setup_slack_ns,0.049364
wfp_part,synth_cells,25390
wfp_part,timed_endpoints,47120
wfp_part,wire_length_um,234455
wfp_top,bench_idle_end_ns,2423
wfp_top,bench_idle_start_ns,203
wfp_top,bench_latency_cycles,28
wfp_top,bench_quarter_end_ns,1569
wfp_top,bench_quarter_start_ns,88
wfp_top,bench_stream_cycles,619
wfp_top,bench_stream_intervals,39
wfp_top,bench_workload_end_ns,794
wfp_top,bench_workload_start_ns,88
wfp_top,cell_area_um2,10486.2
wfp_top,core_area_um2,108604
wfp_top,die_area_um2,111472
wfp_top,excepted_endpoints,11750
wfp_top,exceptions,22
wfp_top,hold_slack_ns,0.009803
wfp_top,latency_cycles,28
wfp_top,max_delays_ns,10.8889
wfp_top,period_ns,0.888889
wfp_top,power_mw,198.765
wfp_top,setup_slack_ns,0
wfp_top,synth_cells,44053
wfp_top,tile_interval_cycles,15.8718
wfp_top,timed_endpoints,100169
wfp_top,wire_length_um,948760
