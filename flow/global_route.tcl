source flow/setup.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/cells.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_hook global_route

# a via from M5 onto a register file pin comes too close to the macro's own M4 supply stripes, so M5 is kept
# off the pin column of every register file and the pins are reached on M4 from the channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [[$inst findITerm rclk] getBBox]
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x1 y1 x2 y2
  if {[$pin xMin] == [$box xMin]} {
    create_obstruction -region [list $x1 $y1 [expr {$x1 + 0.1}] $y2] -layer M5
  } else {
    create_obstruction -region [list [expr {$x2 - 0.1}] $y1 $x2 $y2] -layer M5
  }
}

# clock nets that feed buffers of the tree, behind the root or a clock gate, run up to 225 um on the clock layers,
# and on the layout of commit d3ad20d and its successor the inputs of buffers behind the gates of the update
# ports read up to 88.8 ps of slew at the typical corner against the limit of 60 ps. Those nets are kept three
# times the layer's spacing from other wires, which takes most of the coupling off them; the nets into registers
# keep the default. The router draws them at the default width whatever the rule asks (every wire of such a net
# is tapered in the routed DEF), so the rule gives only the spacing. At twice the spacing the worst such input
# read 60.4 ps.
lassign [split $::env(CLOCK_LAYERS) -] clock_bottom clock_top
create_ndr -name clock_trunk -spacing "$clock_bottom:$clock_top *3"
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set feeds_tree 0
  set driven 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driven 1
    } elseif {[string match clkbuf_* [[$term getInst] getName]]} {
      set feeds_tree 1
    }
  }
  if {$feeds_tree && ($driven || [llength [$net getBTerms]] > 0)} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "global route: $trunks clock nets into buffers of the tree at three times the spacing"

# capacity kept back for detailed routing
foreach {layers share} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $share
}
# the wires from the update ports to the southern banks crowd round the keep-out's corners, where detailed
# routing left its last shorts, so a band round it keeps half of each layer for detailed routing
source $build/floorplan_places.tcl
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set band $::env(KEEPOUT_ROUTING_BAND)
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_region_adjustment [list [expr {$keepout_x1 - $band}] [expr {$keepout_y1 - $band}] \
    [expr {$keepout_x2 + $band}] [expr {$keepout_y2 + $band}]] -layer $layer -adjustment 0.5
}
global_route -congestion_report_file $build/reports/5_1_congestion.rpt

# repair on routed estimates; the second round mends what rerouting the first one's changes undid
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
  detailed_placement
  global_route -end_incremental
}
check_placement
check_antennas -report_file $build/reports/5_1_antenna.rpt

# slack and overflow as routed
estimate_parasitics -global_routing
set edges 0
set tracks 0
set congestion [open $build/reports/5_1_congestion.rpt]
foreach line [split [read $congestion] \n] {
  if {[regexp {congestion:(\d+)} $line -> over]} {
    incr edges
    incr tracks $over
  }
}
close $congestion
set summary [open $build/reports/5_1_global_route_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup_wns %9.1f setup_tns %12.1f hold_wns %9.1f hold_tns %12.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
puts $summary "overflow over the adjusted capacity: $edges gcell edges, $tracks tracks"
close $summary

write_db $build/5_1_global_route.odb
write_def $build/5_1_global_route.def
