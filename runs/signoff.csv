name,figure,value
cre_slice,bench_drain_longest_wait_cycles,34
cre_slice,bench_idle_latency_cycles,16
cre_slice,bench_single_flow_rate_permille,333
cre_slice,bench_spread_rate_permille,1000
cre_slice,cell_area_um2,8325.06
cre_slice,core_area_um2,20408.4
cre_slice,die_area_um2,21030.6
cre_slice,excepted_endpoints,0
cre_slice,exceptions,2
cre_slice,hold_slack_ns,0.018485
cre_slice,period_ns,0.952
cre_slice,power_mw,63.141
cre_slice,setup_slack_ns,0.017511
cre_slice,synth_cells,46697
cre_slice,timed_endpoints,27292
cre_slice,wire_length_um,452833
