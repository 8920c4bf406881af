source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_hook place

# first placement, by wire length alone, for the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/scan_stitch.tcl

# timed placement
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
write_db $build/3_1_global.odb
write_def $build/3_1_global.def

# repair at both corners, with the register files' derate from the constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
