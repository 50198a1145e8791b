name,figure,value
cre_slice,bench_drain_longest_wait_cycles,34
cre_slice,bench_idle_latency_cycles,16
cre_slice,bench_single_flow_rate_permille,333
cre_slice,bench_spread_rate_permille,1000
cre_slice,cell_area_um2,7977.61
cre_slice,core_area_um2,19851.8
cre_slice,die_area_um2,20465.3
cre_slice,excepted_endpoints,0
cre_slice,exceptions,1
cre_slice,hold_slack_ns,0.009977
cre_slice,period_ns,0.952
cre_slice,power_mw,53.4479
cre_slice,setup_slack_ns,0.019262
cre_slice,synth_cells,43630
cre_slice,timed_endpoints,33990
cre_slice,wire_length_um,430850
cre_top,bench_drain_longest_wait_cycles,34
cre_top,bench_idle_latency_cycles,16
cre_top,bench_single_flow_rate_permille,333
cre_top,bench_spread_rate_permille,1000
cre_top,cell_area_um2,4722.48
cre_top,core_area_um2,26158.6
cre_top,die_area_um2,115645
cre_top,excepted_endpoints,88
cre_top,exceptions,13
cre_top,hold_slack_ns,0.005515
cre_top,max_delays_ns,1.428
cre_top,period_ns,0.952
cre_top,power_mw,246.384
cre_top,setup_slack_ns,0.036024
cre_top,synth_cells,13574
cre_top,timed_endpoints,34244
cre_top,wire_length_um,292994
