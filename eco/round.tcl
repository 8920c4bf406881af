source flow/setup.tcl
source flow/cells.tcl
source eco/read_design.tcl
set round_dir $::env(ECO_ROUND_DIR)
set hold_margin $::env(ECO_HOLD_MARGIN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc cell_named {name} {
  get_cells [string map {[ \\[ ] \\]} $name]
}

proc hold_at {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName] [[$mterm getBBox] ll] [[$mterm getBBox] ur]
  }
  return $shapes
}

# each edit was tried alone, and together they can use up more hold slack than one did: the latest edits are
# taken back first until every edited cell keeps the margin or its hold slack from before
proc keep_hold {names} {
  global edited undone hold_margin
  foreach name [lreverse $names] {
    set cell [cell_named $name]
    set hold [hold_at $cell]
    if {$hold >= $hold_margin} continue
    set master [get_name [get_property $cell liberty_cell]]
    replace_cell $cell [dict get $edited $name]
    if {[hold_at $cell] <= $hold} {
      replace_cell $cell $master
      continue
    }
    lappend undone $name
    dict unset edited $name
  }
}

proc router_markers {file} {
  drt::check_drc -output_file $file
  set stream [open $file]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}
# faults of the start, which a round may not add to
if {[info procs wiring_faults] eq ""} {
  error "eco: no check of the wiring for this layout tool"
}
set faults_before [llength [wiring_faults]]
set markers_before [router_markers $round_dir/drc_start.rpt]
set hold_before [worst_slack -min]

# edits by kind
set edits {}
source $round_dir/edits.tcl
set edited [dict create]
set undone {}
set swaps {}
set resizes {}
set buffers {}
foreach edit $edits {
  set kind [lindex $edit 0]
  if {$kind eq "buffer"} {
    lappend buffers [lrange $edit 1 end]
    continue
  }
  if {$kind ne "resize"} {
    error "eco: unknown edit $kind"
  }
  lassign $edit kind name master
  set cell [cell_named $name]
  set original [get_name [get_property $cell liberty_cell]]
  dict set edited $name $original
  if {[footprint [[ord::get_db] findMaster $original]] eq [footprint [[ord::get_db] findMaster $master]]} {
    lappend swaps $name $master
  } else {
    lappend resizes $name $master
  }
}

# fill out, so that resized and new cells find room
remove_fillers

# a cell that keeps its footprint, as in a change of threshold, keeps its place and wires, so it is changed
# before the incremental session, which would take the wires of its nets
foreach {name master} $swaps {
  if {![replace_cell [cell_named $name] $master]} {
    error "eco: $name could not take $master"
  }
}
keep_hold [dict keys $swaps]

# resizes and buffers
global_route -start_incremental
foreach {name master} $resizes {
  if {![replace_cell [cell_named $name] $master]} {
    error "eco: $name could not take $master"
  }
}
keep_hold [dict keys $resizes]

# a new buffer drives the loads given; it has no master to go back to
set count 0
set drivers [dict create]
foreach buffer $buffers {
  lassign $buffer driver cell loads place
  set options [list -buffer_cell $cell -load_pins [lmap pin $loads {get_pins [string map {[ \\[ ] \\]} $pin]}] \
    -buffer_name eco$::env(ECO_ROUND)_buffer[incr count] -net_name eco$::env(ECO_ROUND)_net$count]
  if {$place ne ""} {
    lappend options -location $place
  }
  set inst [insert_buffer {*}$options]
  dict set edited [get_full_name $inst] ""
  dict set drivers [get_full_name $inst] $driver
}

set hold_after [worst_slack -min]
if {$hold_after < min($hold_before, $hold_margin)} {
  error "eco: the edits leave hold at [format %.2f $hold_after] ps, from [format %.2f $hold_before] ps"
}

# only edited cells may move; a cell that keeps its footprint and place keeps its wires too
set places [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[dict exists $edited $name]} {
    dict set places $name [list [$inst getLocation] [$inst getOrient]]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets of cells placed again
set moved {}
set nets [dict create]
dict for {name original} $edited {
  set inst [$block findInst $name]
  if {$original ne "" && [footprint [[ord::get_db] findMaster $original]] eq [footprint [$inst getMaster]]
      && [dict get $places $name] eq [list [$inst getLocation] [$inst getOrient]]} continue
  lappend moved $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}

# the touched nets lose their wires and are routed again; the rest stay as they are
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# the session also takes the wires of nets whose pins changed in it
dict for {name original} $edited {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}

# a router that finds no access to a pin of an untouched net stops (DRT-1231); that net's wires go too, and the
# route runs again
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
if {[dict size $nets] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $round_dir/route_drc_router.rpt -bottom_routing_layer $bottom \
        -top_routing_layer $top -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed $::env(ROUTE_SEED)
    } message]
    if {!$failed} break
    if {$attempt == 3 || ![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin]} {
      error "eco: detailed route: $message"
    }
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]] getNet]
    puts "eco: no access to $pin, the wires of [$net getName] go and the route runs again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set nets [$net getName] $net
  }
  if {[info procs mend_route] ne ""} {
    mend_route
  }
}

# router markers and wiring faults
set markers [router_markers $round_dir/drc.rpt]
set faults [wiring_faults]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $round_dir/6_final.odb
write_def $round_dir/6_final.def
write_verilog $round_dir/6_final.v

set out [open $round_dir/edits.txt w]
puts $out "edits [dict size $edited] ([llength $buffers] new buffers), taken back [llength $undone], placed again\
  [llength $moved], nets rerouted [dict size $nets]"
puts $out "hold before the edits [format %.2f $hold_before] ps, after [format %.2f $hold_after] ps, on the parasitics\
  read"
puts $out "router markers $markers, wiring faults [llength $faults]; before the edits $markers_before and\
  $faults_before"
foreach name $undone {
  puts $out "taken back $name"
}
foreach name $moved {
  puts $out "placed again $name"
}
close $out

# a route that left more faults names the edited cells on the faulty nets, which the driver then leaves out
if {$markers > $markers_before || [llength $faults] > $faults_before} {
  set faulty [dict create]
  foreach fault $faults {
    dict set faulty [lindex $fault 1] 1
  }
  set stream [open $round_dir/drc.rpt]
  foreach {- names} [regexp -all -inline {srcs: ([^\n]*)} [read $stream]] {
    foreach source $names {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set faulty [string map {\\ ""} $name] 1
      }
    }
  }
  close $stream
  set out [open $round_dir/route_faults.txt w]
  dict for {name original} $edited {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $faulty [string map {\\ ""} [$net getName]]]} {
        puts $out [expr {[dict exists $drivers $name] ? [dict get $drivers $name] : $name}]
        break
      }
    }
  }
  close $out
  error "eco: the route left $markers router markers and [llength $faults] wiring faults, from $markers_before and\
    $faults_before"
}

# the round's own extraction, after the database is written, since extraction drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $round_dir/6_final.spef
}
timing_summary $round_dir/own.txt
