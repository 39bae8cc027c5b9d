name,figure,value
craton_ndp,bench_lookups_per_kcycle,115
craton_ndp,bench_random_lookups_per_kcycle,108
craton_ndp,bench_reduce_lanes,4
craton_ndp,bench_release_ack_host_cycles,4.5
craton_ndp,bench_rowhit_lookups_per_kcycle,125
craton_ndp,bench_steady_end_ns,17860
craton_ndp,bench_steady_start_ns,1861
craton_ndp,cell_area_um2,3915.6
craton_ndp,core_area_um2,125018
craton_ndp,die_area_um2,128281
craton_ndp,excepted_endpoints,378
craton_ndp,exceptions,27
craton_ndp,hold_slack_ns,0.010023
craton_ndp,max_delays_ns,16.477
craton_ndp,period_ns,1.25
craton_ndp,power_mw,144.878
craton_ndp,reduce_rate_pct,92
craton_ndp,setup_slack_ns,0.019225
craton_ndp,synth_cells,16691
craton_ndp,timed_endpoints,27498
craton_ndp,wire_length_um,368216
ndp_rank,bench_lookups_per_kcycle,115
ndp_rank,bench_random_lookups_per_kcycle,108
ndp_rank,bench_reduce_lanes,4
ndp_rank,bench_release_ack_host_cycles,4.5
ndp_rank,bench_rowhit_lookups_per_kcycle,125
ndp_rank,bench_steady_end_ns,17860
ndp_rank,bench_steady_start_ns,1861
ndp_rank,cell_area_um2,6761.1
ndp_rank,core_area_um2,11567.9
ndp_rank,die_area_um2,12050.5
ndp_rank,excepted_endpoints,474
ndp_rank,exceptions,15
ndp_rank,hold_slack_ns,0.009948
ndp_rank,max_delays_ns,1.65
ndp_rank,period_ns,1.25
ndp_rank,power_mw,10.3328
ndp_rank,setup_slack_ns,0.009697
ndp_rank,synth_cells,43368
ndp_rank,timed_endpoints,36511
ndp_rank,wire_length_um,243473
