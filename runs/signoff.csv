name,figure,value
frc-base,bench_cycles,8079
frc-base,bench_pixels_per_lane_cycle,1
frc-base,cell_area_um2,24845
frc-base,core_area_um2,63707.2
frc-base,die_area_um2,65937.6
frc-base,excepted_endpoints,2568
frc-base,exceptions,20
frc-base,hold_slack_ns,0.004413
frc-base,max_delays_ns,13.2407
frc-base,period_ns,0.74074
frc-base,power_mw,338.092
frc-base,setup_slack_ns,0.008091
frc-base,synth_cells,117470
frc-base,timed_endpoints,171229
frc-base,wire_length_um,1.37423e+06
frc-eco,bench_cycles,8079
frc-eco,bench_pixels_per_lane_cycle,1
frc-eco,cell_area_um2,24847.6
frc-eco,core_area_um2,63707.2
frc-eco,die_area_um2,65937.6
frc-eco,excepted_endpoints,2568
frc-eco,exceptions,20
frc-eco,hold_slack_ns,0.006299
frc-eco,max_delays_ns,13.2407
frc-eco,period_ns,0.74074
frc-eco,power_mw,338.947
frc-eco,setup_slack_ns,0.00431
frc-eco,synth_cells,117470
frc-eco,timed_endpoints,171229
frc-eco,wire_length_um,1.37425e+06
