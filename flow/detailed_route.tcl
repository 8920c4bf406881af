source flow/setup.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/dont_use.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set route_options {}
stage_hook detailed_route

# route; a run that has not closed by the time limit stops with its violations
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route -output_drc $build/reports/5_route_drc_router.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed $::env(ROUTE_SEED) {*}$route_options
if {[info procs mend_route] ne ""} {
  mend_route
}
drt::check_drc -output_file $build/reports/5_route_drc.rpt

# what the router leaves is mended once: a cell whose pin holds a marker of its own net moves two sites, and
# the nets of such cells and of the other markers lose their wires and are routed again, first of all
proc marker_sources {file} {
  set stream [open $file]
  set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\)} [read $stream]]
  close $stream
  set result {}
  foreach {- sources x y} $markers {
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
        lappend nets $name
      }
    }
    lappend result [list $nets $x $y]
  }
  return $result
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}
set markers [marker_sources $build/reports/5_route_drc.rpt]
if {[llength $markers] > 0} {
  set moved {}
  set reroute {}
  foreach marker $markers {
    lassign $marker nets x y
    if {[llength $nets] == 1} {
      set net [find_net $block [lindex $nets 0]]
      set nearest ""
      set distance 1e9
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}]
        if {$d < $distance} {
          set distance $d
          set nearest $iterm
        }
      }
      lappend moved [$nearest getInst]
    }
    foreach name $nets {
      lappend reroute [find_net $block $name]
    }
  }
  foreach inst [lsort -unique $moved] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend reroute [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $reroute] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -start_incremental
  foreach inst [lsort -unique $moved] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 2 * [[[$inst getMaster] getSite] getWidth]}] $y
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_route_drc_router.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed $::env(ROUTE_SEED) \
    -first_nets [lmap net [lsort -unique $reroute] { $net getName }] {*}$route_options
  if {[info procs mend_route] ne ""} {
    mend_route
  }
  drt::check_drc -output_file $build/reports/5_route_drc.rpt
  puts "route: [llength [lsort -unique $moved]] cells moved and [llength [lsort -unique $reroute]] nets routed again"
}

# checks; the database and DEF are kept for inspection before the stage fails
set antennas [check_antennas -report_file $build/reports/5_route_antenna.rpt]
set wiring [check_wiring]

write_db $build/5_route.odb
write_def $build/5_route.def

set drc [open $build/reports/5_route_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts "route: $violations violations, $antennas antenna violations, $wiring wiring faults"
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "detailed route left $violations violations, $antennas antenna violations and $wiring wiring faults"
}

# fill every gap in the rows; fillers carry only the rails, so they cannot break spacing to the routes
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
