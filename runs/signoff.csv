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
