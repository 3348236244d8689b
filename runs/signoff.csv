name,figure,value
cpr_lane,bench_acquisition_from_ns,249.2
cpr_lane,bench_acquisition_to_ns,557.3
cpr_lane,bench_locked_symbols_per_cycle,16
cpr_lane,cell_area_um2,15011.5
cpr_lane,core_area_um2,29214.8
cpr_lane,die_area_um2,30022.3
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,5
cpr_lane,hold_slack_ns,0.003954
cpr_lane,period_ns,0.709
cpr_lane,power_mw,144.351
cpr_lane,setup_slack_ns,0.004245
cpr_lane,synth_cells,90995
cpr_lane,timed_endpoints,161812
cpr_lane,wire_length_um,409903
cpr_lane_eco,bench_acquisition_from_ns,249.2
cpr_lane_eco,bench_acquisition_to_ns,557.3
cpr_lane_eco,bench_locked_symbols_per_cycle,16
cpr_lane_eco,cell_area_um2,15029.9
cpr_lane_eco,core_area_um2,29214.8
cpr_lane_eco,die_area_um2,30022.3
cpr_lane_eco,excepted_endpoints,0
cpr_lane_eco,exceptions,5
cpr_lane_eco,hold_slack_ns,0.005185
cpr_lane_eco,period_ns,0.709
cpr_lane_eco,power_mw,145.939
cpr_lane_eco,setup_slack_ns,0.005228
cpr_lane_eco,synth_cells,90443
cpr_lane_eco,timed_endpoints,161650
cpr_lane_eco,wire_length_um,422347
cpr_lane_loop,bench_acquisition_from_ns,249.2
cpr_lane_loop,bench_acquisition_to_ns,557.3
cpr_lane_loop,bench_locked_symbols_per_cycle,16
cpr_lane_loop,cell_area_um2,15009.8
cpr_lane_loop,core_area_um2,29214.8
cpr_lane_loop,die_area_um2,30022.3
cpr_lane_loop,excepted_endpoints,0
cpr_lane_loop,exceptions,5
cpr_lane_loop,hold_slack_ns,0.003954
cpr_lane_loop,period_ns,0.709
cpr_lane_loop,power_mw,144.346
cpr_lane_loop,setup_slack_ns,0.004569
cpr_lane_loop,synth_cells,90678
cpr_lane_loop,timed_endpoints,161794
cpr_lane_loop,wire_length_um,409888
cpr_top,bench_acquisition_from_ns,249.2
cpr_top,bench_acquisition_to_ns,557.3
cpr_top,bench_locked_symbols_per_cycle,64
cpr_top,cell_area_um2,3913.01
cpr_top,core_area_um2,160673
cpr_top,die_area_um2,162451
cpr_top,excepted_endpoints,1488
cpr_top,exceptions,23
cpr_top,hold_slack_ns,0.004413
cpr_top,max_delays_ns,0.709
cpr_top,multicycles,27
cpr_top,period_ns,0.709
cpr_top,power_mw,720.225
cpr_top,setup_slack_ns,0.010706
cpr_top,synth_cells,11101
cpr_top,timed_endpoints,42607
cpr_top,wire_length_um,883778
cpr_top_eco,bench_acquisition_from_ns,249.2
cpr_top_eco,bench_acquisition_to_ns,557.3
cpr_top_eco,bench_locked_symbols_per_cycle,64
cpr_top_eco,cell_area_um2,4144.85
cpr_top_eco,core_area_um2,160673
cpr_top_eco,die_area_um2,162451
cpr_top_eco,excepted_endpoints,1488
cpr_top_eco,exceptions,23
cpr_top_eco,hold_slack_ns,0.015468
cpr_top_eco,max_delays_ns,0.709
cpr_top_eco,multicycles,27
cpr_top_eco,period_ns,0.709
cpr_top_eco,power_mw,728.25
cpr_top_eco,setup_slack_ns,0.011588
cpr_top_eco,synth_cells,10945
cpr_top_eco,timed_endpoints,42373
cpr_top_eco,wire_length_um,896052
cpr_top_loop,bench_acquisition_from_ns,249.2
cpr_top_loop,bench_acquisition_to_ns,557.3
cpr_top_loop,bench_locked_symbols_per_cycle,64
cpr_top_loop,cell_area_um2,3913.01
cpr_top_loop,core_area_um2,160673
cpr_top_loop,die_area_um2,162451
cpr_top_loop,excepted_endpoints,1488
cpr_top_loop,exceptions,23
cpr_top_loop,hold_slack_ns,0.004413
cpr_top_loop,max_delays_ns,0.709
cpr_top_loop,multicycles,27
cpr_top_loop,period_ns,0.709
cpr_top_loop,power_mw,720.206
cpr_top_loop,setup_slack_ns,0.010706
cpr_top_loop,synth_cells,11101
cpr_top_loop,timed_endpoints,42607
cpr_top_loop,wire_length_um,883778
