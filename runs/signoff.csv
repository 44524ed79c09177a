name,figure,value
cfm_top,bench_accept_per_cycle,1
cfm_top,bench_cycles,9228
cfm_top,bench_drain_cycles_per_record,1.826
cfm_top,bench_live_latency_cycles,6
cfm_top,bench_traffic_end_ns,8130.7
cfm_top,bench_traffic_start_ns,219.7
cfm_top,cell_area_um2,17271
cfm_top,core_area_um2,74678.5
cfm_top,die_area_um2,75873.9
cfm_top,excepted_endpoints,702
cfm_top,exceptions,19
cfm_top,hold_slack_ns,0.009918
cfm_top,max_delays_ns,0.941
cfm_top,period_ns,0.941
cfm_top,power_mw,162.598
cfm_top,setup_slack_ns,0.077764
cfm_top,synth_cells,107680
cfm_top,timed_endpoints,87930
cfm_top,wire_length_um,1.36621e+06
cfm_top_compact,bench_accept_per_cycle,1
cfm_top_compact,bench_close_cycles,16
cfm_top_compact,bench_cycles,9228
cfm_top_compact,bench_drain_cycles_per_record,1.826
cfm_top_compact,bench_live_latency_cycles,6
cfm_top_compact,bench_traffic_end_ns,8130.7
cfm_top_compact,bench_traffic_start_ns,219.7
cfm_top_compact,cell_area_um2,17308.7
cfm_top_compact,core_area_um2,61995.7
cfm_top_compact,die_area_um2,63085.2
cfm_top_compact,excepted_endpoints,700
cfm_top_compact,exceptions,19
cfm_top_compact,hold_slack_ns,0.009343
cfm_top_compact,max_delays_ns,0.941
cfm_top_compact,period_ns,0.941
cfm_top_compact,power_mw,161.163
cfm_top_compact,setup_slack_ns,0.04949
cfm_top_compact,synth_cells,107135
cfm_top_compact,timed_endpoints,87930
cfm_top_compact,wire_length_um,1.33336e+06
cfm_top_eco1,bench_accept_per_cycle,1
cfm_top_eco1,bench_close_cycles,16
cfm_top_eco1,bench_cycles,9228
cfm_top_eco1,bench_drain_cycles_per_record,1.826
cfm_top_eco1,bench_live_latency_cycles,6
cfm_top_eco1,bench_traffic_end_ns,8130.7
cfm_top_eco1,bench_traffic_start_ns,219.7
cfm_top_eco1,cell_area_um2,17281.1
cfm_top_eco1,core_area_um2,74678.5
cfm_top_eco1,die_area_um2,75873.9
cfm_top_eco1,excepted_endpoints,702
cfm_top_eco1,exceptions,19
cfm_top_eco1,hold_slack_ns,0.009938
cfm_top_eco1,max_delays_ns,0.941
cfm_top_eco1,period_ns,0.941
cfm_top_eco1,power_mw,162.599
cfm_top_eco1,setup_slack_ns,0.077829
cfm_top_eco1,synth_cells,107135
cfm_top_eco1,timed_endpoints,87930
cfm_top_eco1,wire_length_um,1.36807e+06
