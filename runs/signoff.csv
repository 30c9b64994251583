name,figure,value
prs_tile,bench_cycles,6148
prs_tile,bench_latency_cycles,20
prs_tile,bench_latency_spread_cycles,0
prs_tile,bench_shift_end_ns,6162
prs_tile,bench_shift_start_ns,3043
prs_tile,bench_throughput_pct,100
prs_tile,bench_traffic_end_ns,5842
prs_tile,bench_traffic_start_ns,2643
prs_tile,cell_area_um2,5509.17
prs_tile,core_area_um2,10003
prs_tile,die_area_um2,10786.9
prs_tile,excepted_endpoints,0
prs_tile,exceptions,6
prs_tile,hold_slack_ns,0.007656
prs_tile,period_ns,1
prs_tile,power_mw,7.37219
prs_tile,setup_slack_ns,0.015706
prs_tile,synth_cells,27070
prs_tile,timed_endpoints,42453
prs_tile,wire_length_um,300118
prs_top,bench_cycles,6148
prs_top,bench_latency_cycles,20
prs_top,bench_latency_spread_cycles,0
prs_top,bench_shift_end_ns,6162
prs_top,bench_shift_start_ns,3043
prs_top,bench_throughput_pct,100
prs_top,bench_traffic_end_ns,5842
prs_top,bench_traffic_start_ns,2643
prs_top,cell_area_um2,4151.06
prs_top,core_area_um2,154676
prs_top,die_area_um2,163934
prs_top,excepted_endpoints,2314
prs_top,exceptions,15
prs_top,hold_slack_ns,0.003917
prs_top,max_delays_ns,3
prs_top,period_ns,1
prs_top,power_mw,94.491
prs_top,setup_slack_ns,0
prs_top,synth_cells,15225
prs_top,timed_endpoints,34244
prs_top,wire_length_um,1.89731e+06
