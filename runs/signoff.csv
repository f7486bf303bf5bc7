name,figure,value
frc-base,bench_cycles,8083
frc-base,bench_pixels_per_lane_cycle,1
frc-base,cell_area_um2,24965.2
frc-base,core_area_um2,63707.2
frc-base,die_area_um2,65937.6
frc-base,excepted_endpoints,2564
frc-base,exceptions,20
frc-base,hold_slack_ns,0.003543
frc-base,max_delays_ns,13.2407
frc-base,period_ns,0.74074
frc-base,power_mw,341.694
frc-base,setup_slack_ns,0.013365
frc-base,synth_cells,115997
frc-base,timed_endpoints,171207
frc-base,wire_length_um,1.39805e+06
frc-eco,bench_cycles,8083
frc-eco,bench_pixels_per_lane_cycle,1
frc-eco,cell_area_um2,24964.3
frc-eco,core_area_um2,63707.2
frc-eco,die_area_um2,65937.6
frc-eco,excepted_endpoints,2564
frc-eco,exceptions,20
frc-eco,hold_slack_ns,0.005937
frc-eco,max_delays_ns,13.2407
frc-eco,period_ns,0.74074
frc-eco,power_mw,342.573
frc-eco,setup_slack_ns,0.00937
frc-eco,synth_cells,115997
frc-eco,timed_endpoints,171207
frc-eco,wire_length_um,1.39778e+06
