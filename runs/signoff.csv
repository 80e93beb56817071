name,figure,value
tiac_tile,bench_commit_cycles,120
tiac_tile,bench_commit_spread_samples,0
tiac_tile,bench_hold_spread_samples,0
tiac_tile,bench_latency_cycles,11
tiac_tile,bench_samples_per_cycle,32
tiac_tile,cell_area_um2,3402
tiac_tile,core_area_um2,5486.75
tiac_tile,die_area_um2,5832
tiac_tile,excepted_endpoints,0
tiac_tile,exceptions,2
tiac_tile,hold_slack_ns,0.013146
tiac_tile,period_ns,0.8889
tiac_tile,power_mw,16.1419
tiac_tile,setup_slack_ns,0.050601
tiac_tile,synth_cells,23230
tiac_tile,timed_endpoints,11942
tiac_tile,wire_length_um,85344.6
tiac_top,bench_commit_cycles,120
tiac_top,bench_commit_spread_samples,0
tiac_top,bench_hold_spread_samples,0
tiac_top,bench_latency_cycles,11
tiac_top,bench_samples_per_cycle,32
tiac_top,cell_area_um2,7531.49
tiac_top,core_area_um2,83418.1
tiac_top,die_area_um2,86322
tiac_top,excepted_endpoints,312
tiac_top,exceptions,13
tiac_top,hold_slack_ns,0.011065
tiac_top,max_delays_ns,0.8889
tiac_top,period_ns,0.8889
tiac_top,power_mw,200.39
tiac_top,setup_slack_ns,0.01074
tiac_top,synth_cells,47714
tiac_top,timed_endpoints,33266
tiac_top,wire_length_um,557661
