name,figure,value
frc-base,bench_cycles,8083
frc-base,bench_pixels_per_lane_cycle,1
frc-base,cell_area_um2,24872.7
frc-base,core_area_um2,63707.2
frc-base,die_area_um2,65937.6
frc-base,excepted_endpoints,2524
frc-base,exceptions,20
frc-base,hold_slack_ns,0.001329
frc-base,max_delays_ns,13.2407
frc-base,period_ns,0.74074
frc-base,power_mw,339.495
frc-base,setup_slack_ns,0.006861
frc-base,synth_cells,114747
frc-base,timed_endpoints,169991
frc-base,wire_length_um,1.38809e+06
frc-eco,bench_cycles,8083
frc-eco,bench_pixels_per_lane_cycle,1
frc-eco,cell_area_um2,24879.4
frc-eco,core_area_um2,63707.2
frc-eco,die_area_um2,65937.6
frc-eco,excepted_endpoints,2524
frc-eco,exceptions,20
frc-eco,hold_slack_ns,0.001754
frc-eco,max_delays_ns,13.2407
frc-eco,period_ns,0.74074
frc-eco,power_mw,340.346
frc-eco,setup_slack_ns,0.003866
frc-eco,synth_cells,114747
frc-eco,timed_endpoints,169991
frc-eco,wire_length_um,1.38814e+06
