name,figure,value
occlusion,bench_cycles,26930
occlusion,bench_row_cycles,962
occlusion,bench_slot_margin,801
occlusion,cell_area_um2,1.31232e+06
occlusion,core_area_um2,4.16748e+06
occlusion,die_area_um2,4.2814e+06
occlusion,excepted_endpoints,952
occlusion,exceptions,20
occlusion,hold_slack_ns,0.020858
occlusion,max_delays_ns,28.42
occlusion,multicycles,3
occlusion,period_ns,8.42
occlusion,power_mw,87.8034
occlusion,setup_slack_ns,0.095057
occlusion,synth_cells,113888
occlusion,timed_endpoints,32148
occlusion,wire_length_um,6.60621e+06
occlusion_eco,bench_cycles,26956
occlusion_eco,bench_row_cycles,962
occlusion_eco,bench_slot_margin,801
occlusion_eco,cell_area_um2,1.31232e+06
occlusion_eco,core_area_um2,4.16748e+06
occlusion_eco,die_area_um2,4.2814e+06
occlusion_eco,eco_cells_changed,0
occlusion_eco,eco_disturbance,0
occlusion_eco,excepted_endpoints,976
occlusion_eco,exceptions,20
occlusion_eco,hold_slack_ns,0.024195
occlusion_eco,max_delays_ns,28.42
occlusion_eco,multicycles,3
occlusion_eco,period_ns,8.42
occlusion_eco,power_mw,87.7888
occlusion_eco,setup_slack_ns,0.093513
occlusion_eco,synth_cells,169947
occlusion_eco,timed_endpoints,32294
occlusion_eco,wire_length_um,6.64682e+06
