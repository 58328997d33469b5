name,figure,value
bcr_lane,bench_cycles,2501
bcr_lane,bench_symbols_per_cycle,16
bcr_lane,bench_symbols_per_word,4
bcr_lane,cell_area_um2,5080.93
bcr_lane,core_area_um2,8441.47
bcr_lane,die_area_um2,8929.96
bcr_lane,excepted_endpoints,500
bcr_lane,exceptions,18
bcr_lane,hold_slack_ns,0.007889
bcr_lane,max_delays_ns,0.7
bcr_lane,period_ns,0.8889
bcr_lane,power_mw,17.648
bcr_lane,setup_slack_ns,0.037438
bcr_lane,synth_cells,27763
bcr_lane,timed_endpoints,28522
bcr_lane,wire_length_um,161398
