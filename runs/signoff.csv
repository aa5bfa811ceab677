name,figure,value
sf_slice,allocation_rate_vs_rated,0.984
sf_slice,bench_allocations_per_cycle,0.0615
sf_slice,bench_lookup_latency_cycles,8
sf_slice,bench_lookups_per_cycle,0.9752
sf_slice,bench_walk_contexts,2
sf_slice,bench_walk_cycles_mean,28.12
sf_slice,cell_area_um2,16342.3
sf_slice,core_area_um2,72271
sf_slice,die_area_um2,72496.4
sf_slice,excepted_endpoints,348
sf_slice,exceptions,12
sf_slice,hold_slack_ns,0.000419
sf_slice,max_delays_ns,0.9
sf_slice,period_ns,0.909
sf_slice,power_mw,79.347
sf_slice,setup_slack_ns,0.006534
sf_slice,synth_cells,104200
sf_slice,timed_endpoints,81834
sf_slice,wire_length_um,1.09236e+06
