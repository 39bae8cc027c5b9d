name,figure,value
ndp_rank,bench_lookups_per_kcycle,114.3
ndp_rank,bench_random_lookups_per_kcycle,107.4
ndp_rank,bench_reduce_lanes,4
ndp_rank,bench_release_ack_host_cycles,4.59
ndp_rank,bench_rowhit_lookups_per_kcycle,125
ndp_rank,bench_steady_end_ns,17860
ndp_rank,bench_steady_start_ns,1861
ndp_rank,cell_area_um2,6527.42
ndp_rank,core_area_um2,11463.4
ndp_rank,die_area_um2,11943.9
ndp_rank,excepted_endpoints,472
ndp_rank,exceptions,15
ndp_rank,hold_slack_ns,0.006794
ndp_rank,max_delays_ns,1.65
ndp_rank,period_ns,1.25
ndp_rank,power_mw,9.99131
ndp_rank,setup_slack_ns,-0.001811
ndp_rank,synth_cells,42404
ndp_rank,timed_endpoints,34973
ndp_rank,wire_length_um,231853
