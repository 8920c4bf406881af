source flow/setup.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/cells.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set route_options {}
stage_hook detailed_route

# OR2x2 and OR2x4 (pin B) and BUFx4f (pin A) have a short M1 arm on their input pin over a V0 cut that the LEF
# leaves out. At every other site the cut lies on an M1 track, and the router can then run M1 along that track
# across the arm, which leaves M1 wider than the cut both ways (the kit's rule V0.M1.AUX.3). Such cells are
# mirrored in place, which puts the cut between two tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M1]] getGridPatternX 0] track_origin - track_step
set mirrored 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^OR2x[24]_} $master]} {
    set cut [expr {round(0.063 * $dbu)}]
  } elseif {[string match BUFx4f_* $master]} {
    set cut [expr {round(0.081 * $dbu)}]
  } else {
    continue
  }
  set box [$inst getBBox]
  set origin [list [$box xMin] [$box yMin]]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set x [expr {[$box xMin] + $cut}]
  } else {
    set x [expr {[$box xMax] - $cut}]
  }
  if {($x - $track_origin) % $track_step == 0} {
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    $inst setLocation {*}$origin
    incr mirrored
  }
}
check_placement
puts "route: $mirrored cells mirrored"

# route; a run that has not closed by the time limit stops with its violations
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $build/reports/5_route_drc_router.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed $::env(ROUTE_SEED) {*}$route_options
if {[info procs mend_route] ne ""} {
  mend_route
}

# repair on extracted parasitics: the tree's routed wires put the clock skew at about 50 ps at the slow corner
# against 17 ps estimated, and hold misses by up to 47 ps without this. The layout tool's own repair routes its
# changes, since an incremental route of the changed nets alone breaks spacing across the die here.
if {[info procs repair_routed] eq ""} {
  error "route: no repair on extracted parasitics for this layout tool"
}
repair_routed $::env(SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)

# the repair routes its changes on its own and leaves markers, loops and opens among them, which mending
# again closes (4 markers and 5 wiring faults to none and 1 on the layout of commit f518e5b)
mend_route

# markers left by the router, each as {nets x y}
proc route_markers {} {
  set build $::build
  drt::check_drc -output_file $build/reports/5_route_drc.rpt
  set stream [open $build/reports/5_route_drc.rpt]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {- sources x y} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
        lappend nets [string map {\\ ""} $name]
      }
    }
    lappend markers [list $nets $x $y]
  }
  if {[llength $markers] != [regexp -all {violation type} $text]} {
    error "route: [regexp -all {violation type} $text] markers in the router's report, [llength $markers] read"
  }
  return $markers
}

if {[info procs wiring_faults] eq ""} {
  error "route: no check of the wiring for this layout tool"
}

# what is left is listed and the stage goes on, so that the final database and sign-off show it; the final
# report counts it again, and the layout gate in CI fails on it unless the pending list names it. Routing the
# nets of a marker again in place left them without any wire, and a full route again only moved the markers
# elsewhere, so neither is done here.
set markers [route_markers]
set opens [wiring_faults]
set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
set report [open $build/reports/5_route_faults.txt w]
foreach fault [concat $markers $opens] {
  puts $report $fault
}
close $report

write_db $build/5_route.odb
write_def $build/5_route.def

puts "route: [llength $markers] markers, $antennas antenna violations, [llength $opens] wiring faults"

# fill every gap in the rows; fillers carry only the rails, so they cannot break spacing to the routes
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
