name,figure,value
sf_slice,allocation_rate_vs_rated,0.984
sf_slice,bench_allocations_per_cycle,0.0615
sf_slice,bench_lookup_latency_cycles,8
sf_slice,bench_lookups_per_cycle,0.9752
sf_slice,bench_walk_contexts,2
sf_slice,bench_walk_cycles_mean,28.12
sf_slice,cell_area_um2,16345.8
sf_slice,core_area_um2,72271
sf_slice,die_area_um2,74660.3
sf_slice,excepted_endpoints,348
sf_slice,exceptions,12
sf_slice,hold_slack_ns,0.003268
sf_slice,max_delays_ns,0.9
sf_slice,period_ns,0.909
sf_slice,power_mw,79.2647
sf_slice,setup_slack_ns,0.0056
sf_slice,synth_cells,104200
sf_slice,timed_endpoints,81830
sf_slice,wire_length_um,1.08317e+06
