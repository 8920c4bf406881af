source flow/setup.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
stage_hook detailed_route

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
write_db $build/5_route.odb
write_def $build/5_route.def

# fill; the kit's smallest filler closes single-site gaps
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
