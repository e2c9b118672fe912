name,figure,value
cmu_tile,bench_sites,25
cmu_tile,bench_throughput_window_cycles,267
cmu_tile,bench_window_cycles,62
cmu_tile,cell_area_um2,4796.46
cmu_tile,core_area_um2,7853.95
cmu_tile,die_area_um2,8249.36
cmu_tile,excepted_endpoints,0
cmu_tile,exceptions,2
cmu_tile,hold_slack_ns,-0.006158
cmu_tile,period_ns,1
cmu_tile,power_mw,3.87045
cmu_tile,setup_slack_ns,-0.00399
cmu_tile,synth_cells,23063
cmu_tile,timed_endpoints,28388
cmu_tile,wire_length_um,260952
