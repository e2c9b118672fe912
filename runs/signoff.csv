name,figure,value
cmu,bench_sites,25
cmu,bench_window_cycles,62
cmu,cell_area_um2,10313.2
cmu,core_area_um2,103276
cmu,die_area_um2,105312
cmu,excepted_endpoints,1288
cmu,exceptions,9
cmu,hold_slack_ns,0.004765
cmu,max_delays_ns,3
cmu,period_ns,1
cmu,power_mw,110.064
cmu,setup_slack_ns,0.000401
cmu,synth_cells,60007
cmu,timed_endpoints,46941
cmu,window_cycles_at_24_sites,59.52
cmu,wire_length_um,646579
cmu_tile,bench_sites,25
cmu_tile,bench_window_cycles,62
cmu_tile,cell_area_um2,4874.56
cmu_tile,core_area_um2,7853.95
cmu_tile,die_area_um2,8249.36
cmu_tile,excepted_endpoints,0
cmu_tile,exceptions,2
cmu_tile,hold_slack_ns,0.005235
cmu_tile,period_ns,1
cmu_tile,power_mw,4.0574
cmu_tile,setup_slack_ns,0.016787
cmu_tile,synth_cells,23253
cmu_tile,timed_endpoints,28530
cmu_tile,wire_length_um,280330
