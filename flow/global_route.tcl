source flow/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/dont_use.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_hook global_route

# M1 holds the cell pins, so it keeps most of its room for them
set_global_routing_layer_adjustment M1 0.6
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/reports/5_1_congestion.rpt

# repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

write_db $build/5_1_global_route.odb
write_def $build/5_1_global_route.def
