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

# Many cells have a V0 cut under a horizontal M1 arm of a signal pin, an arm no wider than the cut, and the
# abstract leaves the cut out. Where such a cut lies on an M1 track, the M1 of a V1 landing on that track (18 x 22
# nm), or an M1 wire along it, covers the cut's whole width and runs beyond the arm, so that M1 is no longer as
# wide as the cut across the arm (the kit's rule V0.M1.AUX.3). flow/arm_cuts.py lists the cuts from the kit's
# cell layouts; every cell whose mirror image puts fewer of them on an M1 track is mirrored in place. Signal
# routing starts at M2 (SIGNAL_LAYERS), so the router draws no M1 wire beside a pin either.
source $build/arm_cuts.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M1]] getGridPatternX 0] track_origin - track_step
proc cuts_on_track {xs edge sense} {
  global track_origin track_step
  set count 0
  foreach x $xs {
    if {($edge + $sense * $x - $track_origin) % $track_step == 0} {
      incr count
    }
  }
  return $count
}
set mirrored 0
set left_on_track 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists arm_cuts($master)]} continue
  set xs [lmap x $arm_cuts($master) { expr {round($x * $dbu / 1000.0)} }]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set now [cuts_on_track $xs [$box xMin] 1]
    set other [cuts_on_track $xs [$box xMax] -1]
  } elseif {$orient in {MY R180}} {
    set now [cuts_on_track $xs [$box xMax] -1]
    set other [cuts_on_track $xs [$box xMin] 1]
  } else {
    error "route: [$inst getName] in orientation $orient"
  }
  if {$other < $now} {
    set origin [list [$box xMin] [$box yMin]]
    $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    $inst setLocation {*}$origin
    incr mirrored
    incr left_on_track $other
  } else {
    incr left_on_track $now
  }
}
check_placement
puts "route: $mirrored cells mirrored, $left_on_track cuts under arms left on an M1 track"

# nets that meet several pins of one register file: the router joins such a column of pins by one wire beside
# the macro with a via on each pin's stub, 144 nm apart, and in runs 29 and 32 it brought the driver of 21 write
# mask pins of bank 40 in between two of them, 48 nm from the next via, where it found more nets than tracks
# (one V4 cut spacing marker that no later mending took away). They are routed first, so that they take their
# tracks beside the macros before other nets do.
set column_nets {}
foreach net [$block getNets] {
  set per_macro [dict create]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict incr per_macro [$inst getName]
    }
  }
  if {[llength [lsearch -all -inline -integer -not [dict values $per_macro] 1]] > 0} {
    lappend column_nets [$net getName]
  }
}
puts "route: [llength $column_nets] nets meet several pins of one register file and are routed first"
if {[llength $column_nets] > 0} {
  lappend route_options -first_nets $column_nets
}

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

# a net's wire as a list of pieces, each {segment LAYER TYPE RULE FROM TO}, {via LAYER TYPE RULE POINT VIA} or
# {patch LAYER TYPE RULE POINT RECT}; empty where the wire holds a via of the block's own
proc wire_pieces {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set point ""
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule ""
      set point ""
    } elseif {$code == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$code == $::odb::dbWireDecoder_POINT || $code == $::odb::dbWireDecoder_POINT_EXT} {
      if {$code == $::odb::dbWireDecoder_POINT} {
        set next [$decoder getPoint]
      } else {
        set next [$decoder getPoint_ext]
      }
      if {$point ne ""} {
        lappend pieces [list segment $layer $type $rule $point $next]
      }
      set point $next
    } elseif {$code == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set point [lrange $point 0 1]
      lappend pieces [list via $layer $type $rule $point $via]
      if {[[$via getBottomLayer] getName] eq [$layer getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif {$code == $::odb::dbWireDecoder_RECT} {
      lappend pieces [list patch $layer $type $rule [lrange $point 0 1] [$decoder getRect]]
    } elseif {$code == $::odb::dbWireDecoder_VIA} {
      return {}
    }
  }

  return $pieces
}

# the wire written back from its pieces, leaving out those whose index is listed
proc write_pieces {net pieces removed} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    if {$index in $removed} continue
    lassign [lindex $pieces $index] kind layer type rule from to
    if {$rule ne ""} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    $encoder addPoint {*}$from
    switch $kind {
      segment { $encoder addPoint {*}$to }
      via { $encoder addTechVia $to }
      patch { $encoder addRect {*}$to }
    }
  }
  $encoder end
}

# rings of wire and dead ends: the router leaves a few, and finish_route keeps rings closed by a pin or by wire
# that touches (one of 1.6 um beside a register file's pin column, one of 0.2 um through the arms of a driver's
# pin) and an end of wire that leads nowhere (one of M1 on the layout of commit d3ad20d). Each net that the check
# of the wiring finds in a ring loses the shortest segment of each of its rings, with any wire that then led
# nowhere else; a dead end loses the wire from the end that the check names back to the rest of the net. The
# rest of the net's wire is written back piece by piece, as DEF has it.
proc open_rings {net {dead_ends {}}} {
  set pieces [wire_pieces $net]
  if {![llength $pieces]} {
    puts "route: [$net getName] has a via of the block's own, and its rings are left"
    return 0
  }

  # segments and vias join nodes, each a layer and a point
  set ends [dict create]
  set lengths [dict create]
  set nodes [dict create]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    lassign [lindex $pieces $index] kind layer type rule from to
    if {$kind eq "segment"} {
      set pair [list "[$layer getName] [lrange $from 0 1]" "[$layer getName] [lrange $to 0 1]"]
      dict set lengths $index [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    } elseif {$kind eq "via"} {
      set pair [list "[[$to getBottomLayer] getName] $from" "[[$to getTopLayer] getName] $from"]
    } else {
      continue
    }
    if {[lindex $pair 0] ne [lindex $pair 1]} {
      dict set ends $index $pair
      foreach node $pair {
        dict lappend nodes [lindex $node 0] [lrange $node 1 2]
      }
    }
  }

  # a pin's shapes join what touches them, and a node inside a segment of its layer touches it; a segment
  # touched other than at its ends is never the one removed
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] "pin [$iterm getId]"]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          "port [$bterm getName]"]
      }
    }
  }
  set kept {}
  dict for {index pair} $ends {
    lassign $pair from to
    lassign $from layer x1 y1
    lassign $to - x2 y2
    foreach shape $shapes {
      lassign $shape shape_layer left bottom right top terminal
      if {$shape_layer ne $layer || max($x1, $x2) < $left || min($x1, $x2) > $right || max($y1, $y2) < $bottom
          || min($y1, $y2) > $top} continue
      set inside 0
      foreach node $pair {
        lassign $node node_layer x y
        if {$node_layer eq $layer && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          dict set ends "touch $node $terminal" [list $node $terminal]
          set inside 1
        }
      }
      if {!$inside} {
        dict set ends "touch $index $terminal" [list $from $terminal]
        lappend kept $index
      }
    }
    if {![dict exists $lengths $index]} continue
    foreach point [lsort -unique [dict get $nodes $layer]] {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
          || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
        dict set ends "touch $index $x $y" [list "$layer $x $y" $from]
        lappend kept $index
      }
    }
  }

  set removed {}
  while {1} {
    # an edge whose ends are already joined closes a ring
    set parent [dict create]
    set closing ""
    dict for {index pair} $ends {
      set roots {}
      foreach node $pair {
        while {[dict exists $parent $node]} {
          set node [dict get $parent $node]
        }
        lappend roots $node
      }
      if {[lindex $roots 0] eq [lindex $roots 1]} {
        set closing $index
        break
      }
      dict set parent {*}$roots
    }
    if {$closing eq ""} break

    # the rest of the ring is the shortest way back between the ends of that edge
    set touching [dict create]
    dict for {index pair} $ends {
      foreach node $pair {
        dict lappend touching $node $index
      }
    }
    lassign [dict get $ends $closing] start goal
    set came [dict create $start {}]
    set queue [list $start]
    while {![dict exists $came $goal]} {
      set queue [lassign $queue node]
      foreach index [dict get $touching $node] {
        if {$index eq $closing} continue
        foreach other [dict get $ends $index] {
          if {![dict exists $came $other]} {
            dict set came $other [list $node $index]
            lappend queue $other
          }
        }
      }
    }
    set ring [list $closing]
    for {set node $goal} {$node ne $start} {} {
      lassign [dict get $came $node] node index
      lappend ring $index
    }

    # the shortest segment goes, or one of two vias on one spot
    set victim ""
    foreach index $ring {
      if {[dict exists $lengths $index] && $index ni $kept
          && ($victim eq "" || [dict get $lengths $index] < [dict get $lengths $victim])} {
        set victim $index
      }
    }
    if {$victim eq ""} {
      foreach index $ring {
        if {[string is integer $index] && ![dict exists $lengths $index]} {
          set victim $index
        }
      }
    }
    if {$victim eq ""} {
      puts "route: a ring of [$net getName] has no piece that can be removed"
      return 0
    }
    set loose [dict get $ends $victim]
    dict unset ends $victim
    lappend removed $victim
    while {[llength $loose]} {
      set loose [lassign $loose node]
      set left {}
      dict for {index pair} $ends {
        if {$node in $pair} {
          lappend left $index
        }
      }
      set index [lindex $left 0]
      if {[llength $left] != 1 || ![string is integer $index] || $index in $kept} continue
      foreach other [dict get $ends $index] {
        if {$other ne $node} {
          lappend loose $other
        }
      }
      dict unset ends $index
      lappend removed $index
    }
  }
  # a dead end: the piece whose free end lies at the point that the check names goes, and each piece that is
  # then free at that side, until wire meets more than one other piece, a pin or a port
  set block [ord::get_db_block]
  set near [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
  foreach point $dead_ends {
    lassign [lmap value $point { expr {round($value * [$block getDbUnitsPerMicron])} }] end_x end_y
    set free ""
    while {1} {
      set degree [dict create]
      dict for {index pair} $ends {
        foreach node $pair {
          dict incr degree $node
        }
      }
      set victim ""
      dict for {index pair} $ends {
        if {![string is integer $index] || $index in $kept} continue
        foreach node $pair {
          if {[dict get $degree $node] != 1} continue
          lassign $node - x y
          if {($free eq "" && abs($x - $end_x) <= $near && abs($y - $end_y) <= $near) || $node eq $free} {
            set victim $index
            set free [lindex [lsearch -all -inline -not -exact $pair $node] 0]
            break
          }
        }
        if {$victim ne ""} break
      }
      if {$victim eq ""} break
      dict unset ends $victim
      lappend removed $victim
      if {$free eq "" || [dict get $degree $free] != 2} break
    }
  }

  if {![llength $removed]} {
    return 0
  }

  # a patch of metal goes with the last piece that met it
  set held [dict create]
  dict for {index pair} $ends {
    foreach node $pair {
      dict set held $node 1
    }
  }
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    lassign [lindex $pieces $index] kind layer - - point
    if {$kind eq "patch" && ![dict exists $held "[$layer getName] $point"]} {
      lappend removed $index
    }
  }

  write_pieces $net $pieces $removed
  return [llength $removed]
}

if {[info procs wiring_faults] eq ""} {
  error "route: no check of the wiring for this layout tool"
}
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

# each net with a ring or a dead end is mended in a trial, which is kept only where the check of the wiring
# then finds fewer faults on that net and none of another kind
set broken [dict create]
foreach fault [wiring_faults] {
  lassign $fault kind name x y
  if {$kind in {Loop DeadEnd}} {
    dict lappend broken $name [list $kind $x $y]
  }
}
dict for {name faults} $broken {
  set dead_ends [lmap fault $faults { if {[lindex $fault 0] ne "DeadEnd"} continue; lrange $fault 1 2 }]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {/ \\/ [ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "route: no net $name in the database"
  }
  begin_trial
  set removed [open_rings $net $dead_ends]
  set after [lsearch -all -inline -index 1 -exact [wiring_faults] $name]
  if {$removed > 0 && [llength $after] < [llength $faults]
      && [llength [lsearch -all -inline -not -index 0 -regexp $after {^(Loop|DeadEnd)$}]] == 0} {
    end_trial -keep
    puts "route: $name mended, $removed pieces of wire removed, [llength $faults] faults to [llength $after]"
  } else {
    end_trial -undo
    puts "route: $name left as routed ([llength $faults] faults, [llength $after] after $removed pieces removed)"
  }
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
