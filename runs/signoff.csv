name,figure,value
mokolo_scl,bench_lanes,2
mokolo_scl,bench_sb_cycles,1521.78
mokolo_scl,cell_area_um2,21275.2
mokolo_scl,core_area_um2,48022.3
mokolo_scl,die_area_um2,49950.6
mokolo_scl,hold_slack_ns,0.009802
mokolo_scl,period_ns,0.7353
mokolo_scl,power_mw,455.929
mokolo_scl,setup_slack_ns,0.004437
mokolo_scl,synth_cells,92661
mokolo_scl,wire_length_um,1.43171e+06
