name,figure,value
mokolo_scl,bench_lanes,2
mokolo_scl,bench_sb_cycles,1521.78
mokolo_scl,cell_area_um2,20960.1
mokolo_scl,core_area_um2,48022.3
mokolo_scl,die_area_um2,49950.6
mokolo_scl,excepted_endpoints,17832
mokolo_scl,exceptions,14
mokolo_scl,hold_slack_ns,0.009744
mokolo_scl,max_delays_ns,15.7353
mokolo_scl,period_ns,0.7353
mokolo_scl,power_mw,122.27
mokolo_scl,sb_lane_cycles,3043.56
mokolo_scl,setup_slack_ns,0.036084
mokolo_scl,synth_cells,91231
mokolo_scl,timed_endpoints,135780
mokolo_scl,wire_length_um,1.42043e+06
mokolo_scl_eco,bench_lanes,2
mokolo_scl_eco,bench_sb_cycles,1521.78
mokolo_scl_eco,cell_area_um2,20960.1
mokolo_scl_eco,core_area_um2,48022.3
mokolo_scl_eco,die_area_um2,49950.6
mokolo_scl_eco,excepted_endpoints,17832
mokolo_scl_eco,exceptions,14
mokolo_scl_eco,hold_slack_ns,0.009744
mokolo_scl_eco,max_delays_ns,15.7092
mokolo_scl_eco,period_ns,0.7092
mokolo_scl_eco,power_mw,124.632
mokolo_scl_eco,sb_lane_cycles,3043.56
mokolo_scl_eco,setup_slack_ns,0.009984
mokolo_scl_eco,synth_cells,91231
mokolo_scl_eco,timed_endpoints,135780
mokolo_scl_eco,wire_length_um,1.42043e+06
