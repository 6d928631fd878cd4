name,figure,value
corr_lane,bench_block_cycles,3651
corr_lane,bench_lms_cycles,185
corr_lane,cell_area_um2,349091
corr_lane,core_area_um2,859717
corr_lane,die_area_um2,886403
corr_lane,excepted_endpoints,0
corr_lane,exceptions,2
corr_lane,hold_slack_ns,0.063316
corr_lane,period_ns,9.775
corr_lane,power_mw,11.8248
corr_lane,setup_slack_ns,0.245359
corr_lane,synth_cells,17102
corr_lane,timed_endpoints,10104
corr_lane,wire_length_um,1.04789e+06
kariba_chip,bench_block_cycles,3651
kariba_chip,bench_lms_cycles,185
kariba_chip,bench_lms_slope_highest,1.013
kariba_chip,bench_lms_slope_lowest,1.013
kariba_chip,cell_area_um2,238160
kariba_chip,core_area_um2,3.74562e+06
kariba_chip,die_area_um2,7.00005e+06
kariba_chip,excepted_endpoints,2212
kariba_chip,exceptions,17
kariba_chip,hold_slack_ns,0.050305
kariba_chip,max_delays_ns,9.775
kariba_chip,multicycles,8
kariba_chip,period_ns,9.775
kariba_chip,power_mw,49.7514
kariba_chip,setup_slack_ns,0.072717
kariba_chip,synth_cells,9291
kariba_chip,timed_endpoints,10257
kariba_chip,wire_length_um,1.10792e+06
kariba_chip24,bench_block_cycles,3651
kariba_chip24,bench_lms_cycles,185
kariba_chip24,bench_lms_pending_largest,4
kariba_chip24,bench_lms_slope_highest,1.013
kariba_chip24,bench_lms_slope_lowest,1.013
kariba_chip24,cell_area_um2,277075
kariba_chip24,core_area_um2,4.87314e+06
kariba_chip24,die_area_um2,8.51426e+06
kariba_chip24,excepted_endpoints,2344
kariba_chip24,exceptions,17
kariba_chip24,hold_slack_ns,0.064862
kariba_chip24,max_delays_ns,9.775
kariba_chip24,multicycles,8
kariba_chip24,period_ns,9.775
kariba_chip24,power_mw,62.8012
kariba_chip24,setup_slack_ns,0.191728
kariba_chip24,synth_cells,10445
kariba_chip24,timed_endpoints,11874
kariba_chip24,wire_length_um,1.50465e+06
kariba_chip_eco,bench_block_cycles,3651
kariba_chip_eco,bench_lms_cycles,185
kariba_chip_eco,bench_lms_slope_highest,1.013
kariba_chip_eco,bench_lms_slope_lowest,1.013
kariba_chip_eco,cell_area_um2,239748
kariba_chip_eco,core_area_um2,3.74562e+06
kariba_chip_eco,die_area_um2,7.00005e+06
kariba_chip_eco,excepted_endpoints,2208
kariba_chip_eco,exceptions,17
kariba_chip_eco,hold_slack_ns,0.053738
kariba_chip_eco,max_delays_ns,9.775
kariba_chip_eco,multicycles,8
kariba_chip_eco,period_ns,9.775
kariba_chip_eco,power_mw,49.3465
kariba_chip_eco,setup_slack_ns,0.183562
kariba_chip_eco,synth_cells,9290
kariba_chip_eco,timed_endpoints,10255
kariba_chip_eco,wire_length_um,1.16631e+06
