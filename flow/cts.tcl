source flow/setup.tcl
read_db $build/3_place.odb
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set cts_options {}
stage_hook cts

# the tree runs on M5 and above, where wires have a third of the kit's mean resistance
set_wire_rc -clock -layer M5

# tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {*}$cts_options
set_propagated_clock [all_clocks]

# port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc

# repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def
