source flow/setup.tcl
source flow/clock_report.tcl
read_db $build/3_place.odb
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
source flow/cells.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set cts_options {}
stage_hook cts

# the tree runs on M5 and above, where wires have a third of the kit's mean resistance
set_wire_rc -clock -layer M5

# the register file clock pins are built to arrive ahead of the registers by the lead, which the tree takes
# as skew on purpose, through the clock gate beside each pin. A register file whose clock comes on a long
# wire keeps less of its lead at the fast corner than the registers do, and one near the root more, so the
# tree is built again with each pin's lead corrected: a pin short of the fast floor gets the shortfall, scaled by the ratio of the corners, and a pin
# beyond the slow range gives back part of its excess. Corrections aim 3 ps inside the range, for the repair
# to come. The builder does not place a pin exactly, so the leads of the build with the fewest pins outside
# the range are kept.
set register_file_pins [register_file_clock_pins]
place_register_file_gates $register_file_pins $::env(REGISTER_FILE_GATE)
set leads [dict create]
foreach pin $register_file_pins {
  dict set leads [get_full_name $pin] $::env(REGISTER_FILE_LEAD)
}
set slow_most [expr {$::env(REGISTER_FILE_LEAD) + $::env(REGISTER_FILE_LEAD_TOLERANCE)}]
set slow_least [expr {$::env(REGISTER_FILE_LEAD) - $::env(REGISTER_FILE_LEAD_TOLERANCE)}]
# routed and extracted wires read the fast lead up to 6.8 ps shorter than the placed estimate (layout of commit
# d3ad20d), so the tree aims above the floor by a margin
set fast_least [expr {$::env(REGISTER_FILE_LEAD_FAST) + $::env(REGISTER_FILE_LEAD_FAST_MARGIN)}]
set best_outside 1e9
set passes 4
for {set pass 1} {$pass <= $passes + 1} {incr pass} {
  dict for {name lead} $leads {
    set_clock_latency -$lead [get_pins $name]
  }
  clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) {*}$cts_options
  unset_clock_latency $register_file_pins
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {$pass > $passes} break

  set update_pins [update_port_clock_pins]
  set update_slow [mean_late_arrival $update_pins slow]
  set update_fast [mean_late_arrival $update_pins fast]
  set ratio [expr {$update_slow / $update_fast}]
  set outside 0
  set next $leads
  foreach pin $register_file_pins {
    set name [get_full_name $pin]
    set lead_fast [expr {$update_fast - [lindex [clock_arrival $pin fast] 1]}]
    set lead_slow [expr {$update_slow - [lindex [clock_arrival $pin slow] 1]}]
    if {$lead_fast < $fast_least || $lead_slow < $slow_least || $lead_slow > $slow_most} {
      incr outside
    }
    set short [expr {$fast_least + 3.0 - $lead_fast}]
    set excess [expr {$lead_slow - ($slow_most - 3.0)}]
    if {$short > 0} {
      dict set next $name [expr {[dict get $leads $name] + $ratio * $short}]
    } elseif {$excess > 0} {
      dict set next $name [expr {[dict get $leads $name] - 0.7 * $excess}]
    }
  }
  puts "cts: pass $pass, $outside register file clock pins outside the lead range"
  if {$outside < $best_outside} {
    set best_outside $outside
    set best_leads $leads
    set best_pass $pass
  }
  if {$outside == 0} break
  if {$pass == $passes} {
    if {$best_pass == $pass} break
    set leads $best_leads
    puts "cts: the tree of pass $best_pass is built again"
  } else {
    set leads $next
  }
}

source $build/floorplan_places.tcl
move_sinks_off_keepout $keepout $::env(CLOCK_ROOT_BUFFER)
detailed_placement
source flow/scan_order.tcl

# port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc

# repair at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# register file lead and port register skew
estimate_parasitics -placement
report_clock_arrivals $build/reports/4_cts_clocks.txt
check_register_file_lead $::env(REGISTER_FILE_LEAD) $::env(REGISTER_FILE_LEAD_TOLERANCE) $::env(REGISTER_FILE_LEAD_FAST)

write_db $build/4_cts.odb
write_def $build/4_cts.def
