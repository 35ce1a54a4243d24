name,figure,value
dbmd_lane,bench_absent_beat_pct,100
dbmd_lane,bench_input_beat_pct,100
dbmd_lane,bench_mixed_beat_pct,100
dbmd_lane,bench_power_end_ns,27490.9
dbmd_lane,bench_power_start_ns,0
dbmd_lane,cell_area_um2,6633.96
dbmd_lane,core_area_um2,29279.7
dbmd_lane,die_area_um2,30068.9
dbmd_lane,excepted_endpoints,24
dbmd_lane,exceptions,13
dbmd_lane,hold_slack_ns,0.010946
dbmd_lane,period_ns,1.176
dbmd_lane,power_mw,44.1014
dbmd_lane,setup_slack_ns,0.009043
dbmd_lane,synth_cells,44405
dbmd_lane,timed_endpoints,52971
dbmd_lane,wire_length_um,429046
dbmd_lane-shift,power_mw,16.8076
