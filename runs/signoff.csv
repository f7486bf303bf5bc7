name,figure,value
frc-base,bench_cycles,8076
frc-base,bench_pixels_per_lane_cycle,1
frc-base,cell_area_um2,26902.9
frc-base,core_area_um2,63707.2
frc-base,die_area_um2,65937.6
frc-base,excepted_endpoints,2652
frc-base,exceptions,20
frc-base,hold_slack_ns,0.003149
frc-base,max_delays_ns,13.2407
frc-base,period_ns,0.74074
frc-base,power_mw,340.47
frc-base,setup_slack_ns,0.000742
frc-base,synth_cells,133127
frc-base,timed_endpoints,178731
frc-base,wire_length_um,1.50087e+06
frc-eco,bench_cycles,8076
frc-eco,bench_pixels_per_lane_cycle,1
frc-eco,cell_area_um2,26904.8
frc-eco,core_area_um2,63707.2
frc-eco,die_area_um2,65937.6
frc-eco,excepted_endpoints,2652
frc-eco,exceptions,20
frc-eco,hold_slack_ns,0.00412
frc-eco,max_delays_ns,13.2407
frc-eco,period_ns,0.74074
frc-eco,power_mw,341.352
frc-eco,setup_slack_ns,0.008504
frc-eco,synth_cells,133127
frc-eco,timed_endpoints,178731
frc-eco,wire_length_um,1.50081e+06
