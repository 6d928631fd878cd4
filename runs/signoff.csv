name,figure,value
corr_lane,bench_block_cycles,3651
corr_lane,bench_lms_cycles,244
corr_lane,cell_area_um2,336874
corr_lane,core_area_um2,859717
corr_lane,die_area_um2,886403
corr_lane,excepted_endpoints,0
corr_lane,exceptions,2
corr_lane,hold_slack_ns,0.080223
corr_lane,period_ns,9.775
corr_lane,power_mw,11.3236
corr_lane,setup_slack_ns,0.360822
corr_lane,synth_cells,16292
corr_lane,timed_endpoints,10042
corr_lane,wire_length_um,1.02008e+06
