name,figure,value
chitral_ptw,bench_chain_read_gap_max_cycles,5
chitral_ptw,bench_cycles,12266
chitral_ptw,bench_hit_latency_max_cycles,5
chitral_ptw,bench_hit_lookups_per_kcycle,1000
chitral_ptw,bench_load_end_ns,7042
chitral_ptw,bench_load_lookups_per_kcycle,644
chitral_ptw,bench_load_start_ns,4315
chitral_ptw,cell_area_um2,2802.1
chitral_ptw,core_area_um2,22268
chitral_ptw,die_area_um2,154704
chitral_ptw,excepted_endpoints,3542
chitral_ptw,exceptions,16
chitral_ptw,hold_slack_ns,0.011716
chitral_ptw,max_delays_ns,15.909
chitral_ptw,period_ns,0.909
chitral_ptw,power_mw,372.309
chitral_ptw,setup_slack_ns,-0.002717
chitral_ptw,synth_cells,9861
chitral_ptw,timed_endpoints,17424
chitral_ptw,wire_length_um,642094
ptw_slice,bench_chain_read_gap_max_cycles,5
ptw_slice,bench_cycles,12266
ptw_slice,bench_hit_latency_max_cycles,5
ptw_slice,bench_hit_lookups_per_kcycle,1000
ptw_slice,bench_load_end_ns,7042
ptw_slice,bench_load_lookups_per_kcycle,644
ptw_slice,bench_load_start_ns,4315
ptw_slice,cell_area_um2,9471.61
ptw_slice,core_area_um2,21738
ptw_slice,die_area_um2,21738
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,2
ptw_slice,hold_slack_ns,0.008881
ptw_slice,period_ns,0.909
ptw_slice,power_mw,60.9544
ptw_slice,setup_slack_ns,0.010854
ptw_slice,synth_cells,42698
ptw_slice,timed_endpoints,53634
ptw_slice,wire_length_um,499679
