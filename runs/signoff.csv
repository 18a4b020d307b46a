name,figure,value
l1d_prefetch,bench_commit_to_probe_cycles,6
l1d_prefetch,bench_cycles,4698
l1d_prefetch,bench_demand_to_hit_cycles,3
l1d_prefetch,bench_probe_per_cycle,1
l1d_prefetch,bench_search_per_cycle,2
l1d_prefetch,cell_area_um2,9490.4
l1d_prefetch,core_area_um2,40722.4
l1d_prefetch,die_area_um2,41616
l1d_prefetch,excepted_endpoints,320
l1d_prefetch,exceptions,8
l1d_prefetch,hold_slack_ns,-0.032845
l1d_prefetch,max_delays_ns,1.176
l1d_prefetch,period_ns,1.176
l1d_prefetch,power_mw,72.9359
l1d_prefetch,setup_slack_ns,-3.22412
l1d_prefetch,synth_cells,56403
l1d_prefetch,timed_endpoints,39786
l1d_prefetch,wire_length_um,914331
