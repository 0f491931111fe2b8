name,figure,value
occlusion,bench_cycles,26930
occlusion,bench_row_cycles,962
occlusion,bench_slot_margin,801
occlusion,cell_area_um2,1.14965e+06
occlusion,core_area_um2,4.16748e+06
occlusion,die_area_um2,4.2814e+06
occlusion,excepted_endpoints,940
occlusion,exceptions,18
occlusion,hold_slack_ns,0.019779
occlusion,max_delays_ns,28.42
occlusion,multicycles,3
occlusion,period_ns,8.42
occlusion,power_mw,81.1948
occlusion,setup_slack_ns,0.03298
occlusion,synth_cells,88932
occlusion,timed_endpoints,30750
occlusion,wire_length_um,5.67619e+06
occlusion_eco,bench_cycles,26956
occlusion_eco,bench_row_cycles,962
occlusion_eco,bench_slot_margin,801
occlusion_eco,cell_area_um2,1.13902e+06
occlusion_eco,core_area_um2,4.16748e+06
occlusion_eco,die_area_um2,4.2814e+06
occlusion_eco,eco_disturbance,2
occlusion_eco,excepted_endpoints,964
occlusion_eco,exceptions,18
occlusion_eco,hold_slack_ns,0.020341
occlusion_eco,max_delays_ns,28.42
occlusion_eco,multicycles,3
occlusion_eco,period_ns,8.42
occlusion_eco,power_mw,81.2068
occlusion_eco,setup_slack_ns,0.042046
occlusion_eco,synth_cells,89253
occlusion_eco,timed_endpoints,30804
occlusion_eco,wire_length_um,5.75381e+06
