name,figure,value
chitral_ptw,bench_chain_read_gap_max_cycles,6
chitral_ptw,bench_cycles,13812
chitral_ptw,bench_hit_latency_max_cycles,6
chitral_ptw,bench_hit_lookups_per_kcycle,1000
chitral_ptw,bench_load_end_ns,7881
chitral_ptw,bench_load_lookups_per_kcycle,968
chitral_ptw,bench_load_start_ns,5154
chitral_ptw,bench_load_walker_occupancy_percent,96
chitral_ptw,cell_area_um2,2908.52
chitral_ptw,core_area_um2,22268
chitral_ptw,die_area_um2,154704
chitral_ptw,excepted_endpoints,3544
chitral_ptw,exceptions,16
chitral_ptw,hold_slack_ns,0.012961
chitral_ptw,max_delays_ns,15.909
chitral_ptw,period_ns,0.909
chitral_ptw,power_mw,376.536
chitral_ptw,setup_slack_ns,0.047603
chitral_ptw,synth_cells,9843
chitral_ptw,timed_endpoints,17426
chitral_ptw,wire_length_um,605576
ptw_slice,bench_chain_read_gap_max_cycles,6
ptw_slice,bench_cycles,13812
ptw_slice,bench_hit_latency_max_cycles,6
ptw_slice,bench_hit_lookups_per_kcycle,1000
ptw_slice,bench_load_end_ns,7881
ptw_slice,bench_load_lookups_per_kcycle,968
ptw_slice,bench_load_start_ns,5154
ptw_slice,bench_load_walker_occupancy_percent,96
ptw_slice,cell_area_um2,9439.95
ptw_slice,core_area_um2,21738
ptw_slice,die_area_um2,21738
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,2
ptw_slice,hold_slack_ns,0.005871
ptw_slice,period_ns,0.909
ptw_slice,power_mw,61.6123
ptw_slice,setup_slack_ns,0.023219
ptw_slice,synth_cells,43375
ptw_slice,timed_endpoints,54544
ptw_slice,wire_length_um,493996
