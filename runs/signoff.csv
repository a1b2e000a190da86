name,figure,value
bwl_channel,bench_bypass_latency_cycles,5
bwl_channel,bench_samples_per_cycle,8
bwl_channel,bench_workload_end_ns,39747.3
bwl_channel,bench_workload_start_ns,34146.1
bwl_channel,cell_area_um2,5385.9
bwl_channel,core_area_um2,11919.2
bwl_channel,die_area_um2,12358.8
bwl_channel,excepted_endpoints,0
bwl_channel,exceptions,2
bwl_channel,hold_slack_ns,0.004781
bwl_channel,period_ns,0.909
bwl_channel,power_mw,54.4341
bwl_channel,setup_slack_ns,0.014764
bwl_channel,synth_cells,34963
bwl_channel,timed_endpoints,22434
bwl_channel,wire_length_um,165863
bwl_top,bench_bypass_latency_cycles,5
bwl_top,bench_samples_per_cycle,8
bwl_top,bench_workload_end_ns,39747.3
bwl_top,bench_workload_start_ns,34146.1
bwl_top,cell_area_um2,3297.76
bwl_top,core_area_um2,96155.9
bwl_top,die_area_um2,96867.8
bwl_top,excepted_endpoints,1176
bwl_top,exceptions,14
bwl_top,hold_slack_ns,0.003993
bwl_top,max_delays_ns,0.909
bwl_top,period_ns,0.909
bwl_top,power_mw,294.986
bwl_top,setup_slack_ns,0.019488
bwl_top,synth_cells,16932
bwl_top,timed_endpoints,19930
bwl_top,wire_length_um,308813
