name,figure,value
dbmd_lane,bench_absent_beat_pct,100
dbmd_lane,bench_input_beat_pct,100
dbmd_lane,bench_mixed_beat_pct,95.72
dbmd_lane,bench_power_end_ns,27487.3
dbmd_lane,bench_power_start_ns,0
dbmd_lane,cell_area_um2,6081.14
dbmd_lane,core_area_um2,28344.9
dbmd_lane,die_area_um2,29102.8
dbmd_lane,excepted_endpoints,24
dbmd_lane,exceptions,13
dbmd_lane,hold_slack_ns,0.011179
dbmd_lane,period_ns,1.176
dbmd_lane,power_mw,42.7769
dbmd_lane,setup_slack_ns,0.011691
dbmd_lane,synth_cells,40941
dbmd_lane,timed_endpoints,48099
dbmd_lane,wire_length_um,400627
