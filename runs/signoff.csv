name,figure,value
occlusion,bench_cycles,26930
occlusion,bench_row_cycles,962
occlusion,bench_slot_margin,801
occlusion,cell_area_um2,1.11163e+06
occlusion,core_area_um2,4.16748e+06
occlusion,die_area_um2,4.2814e+06
occlusion,excepted_endpoints,944
occlusion,exceptions,20
occlusion,hold_slack_ns,0.043511
occlusion,max_delays_ns,28.42
occlusion,multicycles,3
occlusion,period_ns,8.42
occlusion,power_mw,79.4557
occlusion,setup_slack_ns,0.184233
occlusion,synth_cells,88255
occlusion,timed_endpoints,29682
occlusion,wire_length_um,5.16711e+06
occlusion_eco,bench_cycles,26956
occlusion_eco,bench_row_cycles,962
occlusion_eco,bench_slot_margin,801
occlusion_eco,cell_area_um2,1.11163e+06
occlusion_eco,core_area_um2,4.16748e+06
occlusion_eco,die_area_um2,4.2814e+06
occlusion_eco,eco_cells_changed,0
occlusion_eco,eco_disturbance,0
occlusion_eco,excepted_endpoints,968
occlusion_eco,exceptions,20
occlusion_eco,hold_slack_ns,0.04351
occlusion_eco,max_delays_ns,28.42
occlusion_eco,multicycles,3
occlusion_eco,period_ns,8.42
occlusion_eco,power_mw,79.4694
occlusion_eco,setup_slack_ns,0.177453
occlusion_eco,synth_cells,130236
occlusion_eco,timed_endpoints,29828
occlusion_eco,wire_length_um,5.21502e+06
