source flow/setup.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
source flow/cells.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
stage_hook place

# the update ports' wires to the southern banks pass round the keep-out and between it and the bank row, so
# its flanks and that corridor take few cells in global placement, and the strip above it fewer than elsewhere.
# The update ports' merge logic north of that strip (rows of eight-input AO332 and OR5 cells) left the router a
# knot at the same place in four of five runs, so it is spread too. The blockages go before legalization, whose check would fail on the taps
# under them.
source $build/floorplan_places.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set bank_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$box yMax] < [[$block getDieArea] yMax] / 2} {
    set bank_top [expr {max($bank_top, [$box yMax] / double($dbu))}]
  }
}
set margin $::env(CORRIDOR_MARGIN)
set corridor [list \
  [create_blockage -region [list [expr {$keepout_x1 - $margin}] $bank_top [expr {$keepout_x2 + $margin}] \
    $keepout_y2] -max_density $::env(CORRIDOR_DENSITY)] \
  [create_blockage -region [list [expr {$keepout_x1 - $margin}] $keepout_y2 [expr {$keepout_x2 + $margin}] \
    [expr {$keepout_y2 + $margin}]] -max_density $::env(CORRIDOR_TOP_DENSITY)] \
  [create_blockage -region [list [expr {$keepout_x1 - $margin}] [expr {$keepout_y2 + $margin}] \
    [expr {$keepout_x2 + $margin}] [expr {$keepout_y2 + 3 * $margin}]] -max_density $::env(PORT_DENSITY)]]

# first placement, by wire length alone, for the scan order
global_placement -density $::env(PLACE_DENSITY) -skip_io
source flow/scan_stitch.tcl

# timed placement
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
foreach blockage $corridor {
  odb::dbBlockage_destroy $blockage
}
write_db $build/3_1_global.odb
write_def $build/3_1_global.def

# a buffer of its own on every port that switches, clocks aside, kept through repair. buffer_ports leaves out
# inputs under case analysis and ports that the timed placement has already buffered, and repair would take
# such an unmarked buffer away again (rst_n then met its synchronizer directly), so every one is marked.
proc port_buffer {port} {
  set pins [[$port getNet] getITerms]
  if {[llength $pins] == 1} {
    set inst [[lindex $pins 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0 || [$port getName] in $clock_ports} {
    continue
  }
  if {[port_buffer $port] eq ""} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer
  }
  set buffer [port_buffer $port]
  if {$buffer eq ""} {
    error "place: no buffer of its own on port [$port getName]"
  }
  $buffer setDoNotTouch 1
  lappend buffered_ports $port
}

# repair at both corners, with the register files' derate from the constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

# every port kept its buffer
set unbuffered {}
foreach port $buffered_ports {
  if {[port_buffer $port] eq ""} {
    lappend unbuffered [$port getName]
  }
}
if {[llength $unbuffered] > 0} {
  error "place: [llength $unbuffered] ports lost their own buffer in repair: $unbuffered"
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
