name,figure,value
l1d_prefetch,bench_commit_to_probe_cycles,6
l1d_prefetch,bench_cycles,4698
l1d_prefetch,bench_demand_to_hit_cycles,3
l1d_prefetch,bench_probe_per_cycle,1
l1d_prefetch,bench_search_per_cycle,2
l1d_prefetch,cell_area_um2,10014.5
l1d_prefetch,core_area_um2,44375.1
l1d_prefetch,die_area_um2,45266.8
l1d_prefetch,excepted_endpoints,312
l1d_prefetch,exceptions,9
l1d_prefetch,hold_slack_ns,0.004845
l1d_prefetch,max_delays_ns,1.176
l1d_prefetch,period_ns,1.176
l1d_prefetch,power_mw,75.2712
l1d_prefetch,setup_slack_ns,0.001499
l1d_prefetch,synth_cells,57539
l1d_prefetch,timed_endpoints,41627
l1d_prefetch,wire_length_um,862239
l1d_prefetch_eco,bench_commit_to_probe_cycles,6
l1d_prefetch_eco,bench_cycles,4698
l1d_prefetch_eco,bench_demand_to_hit_cycles,3
l1d_prefetch_eco,bench_probe_per_cycle,1
l1d_prefetch_eco,bench_search_per_cycle,2
l1d_prefetch_eco,cell_area_um2,10036.6
l1d_prefetch_eco,core_area_um2,44375.1
l1d_prefetch_eco,die_area_um2,45266.8
l1d_prefetch_eco,excepted_endpoints,312
l1d_prefetch_eco,exceptions,9
l1d_prefetch_eco,hold_slack_ns,0.003603
l1d_prefetch_eco,max_delays_ns,1.176
l1d_prefetch_eco,period_ns,1.176
l1d_prefetch_eco,power_mw,75.4711
l1d_prefetch_eco,setup_slack_ns,0.00044
l1d_prefetch_eco,synth_cells,57539
l1d_prefetch_eco,timed_endpoints,41627
l1d_prefetch_eco,wire_length_um,875636
l1d_prefetch_snapshot,bench_commit_to_probe_cycles,6
l1d_prefetch_snapshot,bench_cycles,4698
l1d_prefetch_snapshot,bench_demand_to_hit_cycles,3
l1d_prefetch_snapshot,bench_probe_per_cycle,1
l1d_prefetch_snapshot,bench_search_per_cycle,2
l1d_prefetch_snapshot,cell_area_um2,10041.5
l1d_prefetch_snapshot,core_area_um2,44375.1
l1d_prefetch_snapshot,die_area_um2,45266.8
l1d_prefetch_snapshot,excepted_endpoints,312
l1d_prefetch_snapshot,exceptions,9
l1d_prefetch_snapshot,hold_slack_ns,0.001739
l1d_prefetch_snapshot,max_delays_ns,1.176
l1d_prefetch_snapshot,period_ns,1.176
l1d_prefetch_snapshot,power_mw,76.1828
l1d_prefetch_snapshot,setup_slack_ns,7.9e-05
l1d_prefetch_snapshot,synth_cells,57529
l1d_prefetch_snapshot,timed_endpoints,41627
l1d_prefetch_snapshot,wire_length_um,871588
