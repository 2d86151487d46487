name,figure,value
plc_lane,bench_farthest_lane_latency,5
plc_lane,bench_records_per_kcycle,8000
plc_lane,bench_words_per_kcycle,4000
plc_lane,cell_area_um2,4648.15
plc_lane,core_area_um2,11069.1
plc_lane,die_area_um2,11998.8
plc_lane,excepted_endpoints,0
plc_lane,exceptions,1
plc_lane,hold_slack_ns,0.001858
plc_lane,period_ns,0.69
plc_lane,power_mw,86.9999
plc_lane,setup_slack_ns,0.00575
plc_lane,synth_cells,19801
plc_lane,timed_endpoints,32850
plc_lane,wire_length_um,214547
plc_lane_lp,bench_farthest_lane_latency,5
plc_lane_lp,bench_records_per_kcycle,8000
plc_lane_lp,bench_words_per_kcycle,4000
plc_lane_lp,cell_area_um2,4684.92
plc_lane_lp,core_area_um2,11069.1
plc_lane_lp,die_area_um2,11998.8
plc_lane_lp,excepted_endpoints,0
plc_lane_lp,exceptions,1
plc_lane_lp,hold_slack_ns,0.001869
plc_lane_lp,period_ns,0.69
plc_lane_lp,power_mw,31.4585
plc_lane_lp,setup_slack_ns,0.004673
plc_lane_lp,synth_cells,19807
plc_lane_lp,timed_endpoints,32890
plc_lane_lp,wire_length_um,216958
plc_lane_spare,bench_farthest_lane_latency,5
plc_lane_spare,bench_records_per_kcycle,8000
plc_lane_spare,bench_words_per_kcycle,4000
plc_lane_spare,cell_area_um2,4691.98
plc_lane_spare,core_area_um2,11069.1
plc_lane_spare,die_area_um2,11998.8
plc_lane_spare,excepted_endpoints,0
plc_lane_spare,exceptions,1
plc_lane_spare,hold_slack_ns,0.001858
plc_lane_spare,period_ns,0.69
plc_lane_spare,power_mw,87.0005
plc_lane_spare,setup_slack_ns,0.005723
plc_lane_spare,synth_cells,19801
plc_lane_spare,timed_endpoints,32850
plc_lane_spare,wire_length_um,214818
plc_top,bench_farthest_lane_latency,5
plc_top,bench_records_per_kcycle,8000
plc_top,bench_words_per_kcycle,4000
plc_top,cell_area_um2,8860.46
plc_top,core_area_um2,166417
plc_top,die_area_um2,170020
plc_top,die_aspect,1.40005
plc_top,excepted_endpoints,12
plc_top,exceptions,3
plc_top,hold_slack_ns,0.005043
plc_top,max_delays_ns,0.69
plc_top,period_ns,0.69
plc_top,power_mw,716.955
plc_top,setup_slack_ns,0.00401
plc_top,synth_cells,35782
plc_top,timed_endpoints,61972
plc_top,wire_length_um,642326
plc_top_eco,bench_farthest_lane_latency,5
plc_top_eco,bench_records_per_kcycle,8000
plc_top_eco,bench_words_per_kcycle,4000
plc_top_eco,cell_area_um2,8890.59
plc_top_eco,core_area_um2,166417
plc_top_eco,die_area_um2,170020
plc_top_eco,die_aspect,1.40005
plc_top_eco,excepted_endpoints,12
plc_top_eco,exceptions,3
plc_top_eco,hold_slack_ns,0.003668
plc_top_eco,max_delays_ns,0.69
plc_top_eco,period_ns,0.69
plc_top_eco,power_mw,717.002
plc_top_eco,setup_slack_ns,0.003987
plc_top_eco,synth_cells,35850
plc_top_eco,timed_endpoints,62108
plc_top_eco,wire_length_um,646142
plc_top_eco2,bench_farthest_lane_latency,5
plc_top_eco2,bench_records_per_kcycle,8000
plc_top_eco2,bench_words_per_kcycle,4000
plc_top_eco2,cell_area_um2,8997.73
plc_top_eco2,core_area_um2,166417
plc_top_eco2,die_area_um2,170020
plc_top_eco2,die_aspect,1.40005
plc_top_eco2,excepted_endpoints,12
plc_top_eco2,exceptions,3
plc_top_eco2,hold_slack_ns,0.003666
plc_top_eco2,max_delays_ns,0.69
plc_top_eco2,period_ns,0.69
plc_top_eco2,power_mw,717.004
plc_top_eco2,setup_slack_ns,0.003924
plc_top_eco2,synth_cells,35869
plc_top_eco2,timed_endpoints,62108
plc_top_eco2,wire_length_um,646642
plc_top_lp,bench_farthest_lane_latency,5
plc_top_lp,bench_records_per_kcycle,8000
plc_top_lp,bench_words_per_kcycle,4000
plc_top_lp,cell_area_um2,8799.77
plc_top_lp,core_area_um2,166417
plc_top_lp,die_area_um2,170020
plc_top_lp,die_aspect,1.40005
plc_top_lp,excepted_endpoints,12
plc_top_lp,exceptions,3
plc_top_lp,hold_slack_ns,0.00453
plc_top_lp,max_delays_ns,0.69
plc_top_lp,period_ns,0.69
plc_top_lp,power_mw,272.143
plc_top_lp,setup_slack_ns,0.008645
plc_top_lp,synth_cells,35777
plc_top_lp,timed_endpoints,62144
plc_top_lp,wire_length_um,634686
plc_top_spare,bench_farthest_lane_latency,5
plc_top_spare,bench_records_per_kcycle,8000
plc_top_spare,bench_words_per_kcycle,4000
plc_top_spare,cell_area_um2,8997.73
plc_top_spare,core_area_um2,166417
plc_top_spare,die_area_um2,170020
plc_top_spare,die_aspect,1.40005
plc_top_spare,excepted_endpoints,12
plc_top_spare,exceptions,3
plc_top_spare,hold_slack_ns,0.003668
plc_top_spare,max_delays_ns,0.69
plc_top_spare,period_ns,0.69
plc_top_spare,power_mw,717.003
plc_top_spare,setup_slack_ns,0.003988
plc_top_spare,synth_cells,35850
plc_top_spare,timed_endpoints,62108
plc_top_spare,wire_length_um,646617
