name,figure,value
frc-base,bench_cycles,8076
frc-base,bench_pixels_per_lane_cycle,1
frc-base,cell_area_um2,26439.4
frc-base,core_area_um2,63707.2
frc-base,die_area_um2,65937.6
frc-base,excepted_endpoints,2652
frc-base,exceptions,20
frc-base,hold_slack_ns,0.006697
frc-base,max_delays_ns,13.2407
frc-base,period_ns,0.74074
frc-base,power_mw,341.677
frc-base,setup_slack_ns,0.010783
frc-base,synth_cells,126653
frc-base,timed_endpoints,178121
frc-base,wire_length_um,1.50799e+06
frc-eco,bench_cycles,8076
frc-eco,bench_pixels_per_lane_cycle,1
frc-eco,cell_area_um2,26439.7
frc-eco,core_area_um2,63707.2
frc-eco,die_area_um2,65937.6
frc-eco,excepted_endpoints,2652
frc-eco,exceptions,20
frc-eco,hold_slack_ns,0.007116
frc-eco,max_delays_ns,13.2407
frc-eco,period_ns,0.74074
frc-eco,power_mw,342.585
frc-eco,setup_slack_ns,0.005232
frc-eco,synth_cells,126653
frc-eco,timed_endpoints,178121
frc-eco,wire_length_um,1.50671e+06
