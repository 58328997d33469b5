name,figure,value
bcr_lane,bench_cycles,2501
bcr_lane,bench_symbols_per_cycle,16
bcr_lane,bench_symbols_per_word,4
bcr_lane,cell_area_um2,5127.07
bcr_lane,core_area_um2,8441.47
bcr_lane,die_area_um2,8929.96
bcr_lane,excepted_endpoints,496
bcr_lane,exceptions,18
bcr_lane,hold_slack_ns,0.000322
bcr_lane,max_delays_ns,0.7
bcr_lane,period_ns,0.8889
bcr_lane,power_mw,18.1344
bcr_lane,setup_slack_ns,0.029827
bcr_lane,synth_cells,27347
bcr_lane,timed_endpoints,28522
bcr_lane,wire_length_um,159821
bcr_lane_spare,bench_cycles,2501
bcr_lane_spare,bench_symbols_per_cycle,16
bcr_lane_spare,bench_symbols_per_word,4
bcr_lane_spare,cell_area_um2,5217.7
bcr_lane_spare,core_area_um2,8441.47
bcr_lane_spare,die_area_um2,8929.96
bcr_lane_spare,excepted_endpoints,496
bcr_lane_spare,exceptions,18
bcr_lane_spare,hold_slack_ns,7.9e-05
bcr_lane_spare,max_delays_ns,0.7
bcr_lane_spare,period_ns,0.8889
bcr_lane_spare,power_mw,18.137
bcr_lane_spare,setup_slack_ns,0.029763
bcr_lane_spare,synth_cells,27347
bcr_lane_spare,timed_endpoints,28522
bcr_lane_spare,wire_length_um,160362
bcr_lane_v2,bench_cycles,2506
bcr_lane_v2,bench_symbols_per_cycle,16
bcr_lane_v2,bench_symbols_per_word,4
bcr_lane_v2,cell_area_um2,5334.75
bcr_lane_v2,core_area_um2,8441.47
bcr_lane_v2,die_area_um2,8929.96
bcr_lane_v2,excepted_endpoints,496
bcr_lane_v2,exceptions,18
bcr_lane_v2,hold_slack_ns,0.009442
bcr_lane_v2,max_delays_ns,0.7
bcr_lane_v2,period_ns,0.8889
bcr_lane_v2,power_mw,16.6531
bcr_lane_v2,setup_slack_ns,0.014995
bcr_lane_v2,synth_cells,28136
bcr_lane_v2,timed_endpoints,28686
bcr_lane_v2,wire_length_um,168193
bcr_top,bench_cycles,2501
bcr_top,bench_symbols_per_cycle,16
bcr_top,bench_symbols_per_word,4
bcr_top,cell_area_um2,2465.62
bcr_top,core_area_um2,55442.7
bcr_top,die_area_um2,56465.8
bcr_top,die_aspect,1.10036
bcr_top,excepted_endpoints,216
bcr_top,exceptions,17
bcr_top,full_rate,1
bcr_top,hold_slack_ns,0.013349
bcr_top,max_delays_ns,0.7
bcr_top,period_ns,0.8889
bcr_top,power_mw,180.611
bcr_top,setup_slack_ns,0.05738
bcr_top,synth_cells,11349
bcr_top,timed_endpoints,14751
bcr_top,wire_length_um,255055
bcr_top_eco,bench_cycles,2501
bcr_top_eco,bench_symbols_per_cycle,16
bcr_top_eco,bench_symbols_per_word,4
bcr_top_eco,cell_area_um2,2485.44
bcr_top_eco,core_area_um2,55442.7
bcr_top_eco,die_area_um2,56465.8
bcr_top_eco,die_aspect,1.10036
bcr_top_eco,excepted_endpoints,216
bcr_top_eco,exceptions,17
bcr_top_eco,full_rate,1
bcr_top_eco,hold_slack_ns,0.014542
bcr_top_eco,max_delays_ns,0.7
bcr_top_eco,period_ns,0.8889
bcr_top_eco,power_mw,180.64
bcr_top_eco,setup_slack_ns,0.055426
bcr_top_eco,synth_cells,11538
bcr_top_eco,timed_endpoints,14819
bcr_top_eco,wire_length_um,261632
bcr_top_metal,bench_cycles,2501
bcr_top_metal,bench_symbols_per_cycle,16
bcr_top_metal,bench_symbols_per_word,4
bcr_top_metal,cell_area_um2,2688.74
bcr_top_metal,core_area_um2,55442.7
bcr_top_metal,die_area_um2,56465.8
bcr_top_metal,die_aspect,1.10036
bcr_top_metal,excepted_endpoints,216
bcr_top_metal,exceptions,17
bcr_top_metal,full_rate,1
bcr_top_metal,hold_slack_ns,0.014543
bcr_top_metal,max_delays_ns,0.7
bcr_top_metal,period_ns,0.8889
bcr_top_metal,power_mw,180.656
bcr_top_metal,setup_slack_ns,0.055457
bcr_top_metal,synth_cells,11545
bcr_top_metal,timed_endpoints,14819
bcr_top_metal,wire_length_um,263079
bcr_top_spare,bench_cycles,2501
bcr_top_spare,bench_symbols_per_cycle,16
bcr_top_spare,bench_symbols_per_word,4
bcr_top_spare,cell_area_um2,2688.74
bcr_top_spare,core_area_um2,55442.7
bcr_top_spare,die_area_um2,56465.8
bcr_top_spare,die_aspect,1.10036
bcr_top_spare,excepted_endpoints,216
bcr_top_spare,exceptions,17
bcr_top_spare,full_rate,1
bcr_top_spare,hold_slack_ns,0.014543
bcr_top_spare,max_delays_ns,0.7
bcr_top_spare,period_ns,0.8889
bcr_top_spare,power_mw,180.655
bcr_top_spare,setup_slack_ns,0.05542
bcr_top_spare,synth_cells,11538
bcr_top_spare,timed_endpoints,14819
bcr_top_spare,wire_length_um,262663
bcr_top_v2,bench_cycles,2506
bcr_top_v2,bench_symbols_per_cycle,16
bcr_top_v2,bench_symbols_per_word,4
bcr_top_v2,cell_area_um2,2879.58
bcr_top_v2,core_area_um2,55442.7
bcr_top_v2,die_area_um2,56465.8
bcr_top_v2,die_aspect,1.10036
bcr_top_v2,excepted_endpoints,216
bcr_top_v2,exceptions,17
bcr_top_v2,full_rate,1
bcr_top_v2,hold_slack_ns,0.014656
bcr_top_v2,max_delays_ns,0.7
bcr_top_v2,period_ns,0.8889
bcr_top_v2,power_mw,160.306
bcr_top_v2,setup_slack_ns,0.035814
bcr_top_v2,synth_cells,12242
bcr_top_v2,timed_endpoints,16041
bcr_top_v2,wire_length_um,258410
