source flow/setup.tcl
source flow/clock_report.tcl
read_db $build/3_place.odb
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
source flow/dont_use.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set cts_options {}
stage_hook cts

# the tree runs on M5 and above, where wires have a third of the kit's mean resistance
set_wire_rc -clock -layer M5

# the register file clock pins are built to arrive ahead of the registers by the lead, which the tree takes
# as skew on purpose. A register file whose clock comes on a long wire keeps less of its lead at the fast
# corner than the registers do, so a pin short of the fast floor gets that much more lead, scaled by the
# ratio of the corners, and the tree is built once more.
set register_file_pins [register_file_clock_pins]
set leads [dict create]
foreach pin $register_file_pins {
  dict set leads [get_full_name $pin] $::env(REGISTER_FILE_LEAD)
}
foreach pass {1 2} {
  dict for {name lead} $leads {
    set_clock_latency -$lead [get_pins $name]
  }
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) {*}$cts_options
  unset_clock_latency $register_file_pins
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {$pass == 2} break

  set update_pins [update_port_clock_pins]
  set ratio [expr {[mean_late_arrival $update_pins slow] / [mean_late_arrival $update_pins fast]}]
  set update_mean [mean_late_arrival $update_pins fast]
  set short_pins 0
  foreach pin $register_file_pins {
    set short [expr {$::env(REGISTER_FILE_LEAD_FAST) + 5.0 - ($update_mean - [lindex [clock_arrival $pin fast] 1])}]
    if {$short > 0} {
      dict set leads [get_full_name $pin] [expr {[dict get $leads [get_full_name $pin]] + $ratio * $short}]
      incr short_pins
    }
  }
  puts "cts: $short_pins register file clock pins short of the fast lead"
  if {$short_pins == 0} break
}

# port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc

# repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement

# register file lead and port register skew
estimate_parasitics -placement
report_clock_arrivals $build/reports/4_cts_clocks.txt
check_register_file_lead $::env(REGISTER_FILE_LEAD) $::env(REGISTER_FILE_LEAD_TOLERANCE) $::env(REGISTER_FILE_LEAD_FAST)

write_db $build/4_cts.odb
write_def $build/4_cts.def
