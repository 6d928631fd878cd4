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
kariba_chip,bench_block_cycles,3651
kariba_chip,bench_lms_cycles,244
kariba_chip,cell_area_um2,247134
kariba_chip,core_area_um2,4.35373e+06
kariba_chip,die_area_um2,7.82299e+06
kariba_chip,excepted_endpoints,2198
kariba_chip,exceptions,19
kariba_chip,hold_slack_ns,0.054469
kariba_chip,max_delays_ns,9.775
kariba_chip,multicycles,8
kariba_chip,period_ns,9.775
kariba_chip,power_mw,47.779
kariba_chip,setup_slack_ns,0.168859
kariba_chip,synth_cells,10186
kariba_chip,timed_endpoints,10330
kariba_chip,wire_length_um,990098
