proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [list $early $late]
}

proc mean_late_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [lindex [clock_arrival $pin $scene] 1]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc register_file_clock_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    set name [get_full_name $cell]
    lappend pins [get_pins $name/rclk] [get_pins $name/wclk]
  }
  return $pins
}

proc update_port_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[regexp {^u_psum/g_port\[\d\]\.u_port/} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# registers of clk that a data port reaches, or that reach one, in functional use
proc port_register_clock_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|rst_n|ring_)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^(scan_|ring_)} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
    [get_fanin -to $outputs -startpoints_only -flat -only_cells]]
  set names [dict create]
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[dict exists $names [file dirname [get_full_name $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# arrivals at the register files and at the port registers, against the mean of the update ports and of clk
proc report_clock_arrivals {file} {
  set update_pins [update_port_clock_pins]
  set file_pins [register_file_clock_pins]
  set port_pins [port_register_clock_pins]
  set clk_pins [all_registers -clock_pins -clock clk]
  set out [open $file w]
  foreach scene {slow fast} {
    set update_mean [mean_late_arrival $update_pins $scene]
    set clk_mean [mean_late_arrival $clk_pins $scene]
    set leads [lmap pin $file_pins { expr {$update_mean - [lindex [clock_arrival $pin $scene] 1]} }]
    set offsets [lmap pin $port_pins { expr {[lindex [clock_arrival $pin $scene] 1] - $clk_mean} }]
    puts $out [format "%-4s clk registers mean %.1f ps, update port registers (%d) mean %.1f ps" \
      $scene $clk_mean [llength $update_pins] $update_mean]
    puts $out [format "%-4s register file lead: least %.1f mean %.1f most %.1f ps" $scene \
      [tcl::mathfunc::min {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
      [tcl::mathfunc::max {*}$leads]]
    puts $out [format "%-4s port registers (%d) from the clk mean: %.1f to %.1f ps" $scene \
      [llength $port_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    dict set ::clock_leads $scene $leads
    dict set ::clock_means $scene $update_mean
  }
  puts $out ""
  puts $out [format "%-40s %9s %9s %9s %9s" "register file clock pin" slow_ps lead_ps fast_ps lead_ps]
  foreach pin $file_pins index [lsearch -all $file_pins *] {
    set row [format "%-40s" [get_full_name $pin]]
    foreach scene {slow fast} {
      set arrival [lindex [clock_arrival $pin $scene] 1]
      append row [format " %9.1f %9.1f" $arrival [lindex [dict get $::clock_leads $scene] $index]]
    }
    puts $out $row
  }
  close $out
}

# the lead must hold at every register file pin: about the set lead at the slow corner, a floor at the fast one
proc check_register_file_lead {lead tolerance fast_floor} {
  set slow [dict get $::clock_leads slow]
  set fast [dict get $::clock_leads fast]
  set slow_least [tcl::mathfunc::min {*}$slow]
  set slow_most [tcl::mathfunc::max {*}$slow]
  set fast_least [tcl::mathfunc::min {*}$fast]
  puts [format "clocks: register file lead %.1f to %.1f ps slow, from %.1f ps fast" $slow_least $slow_most $fast_least]
  if {$slow_least < $lead - $tolerance || $slow_most > $lead + $tolerance || $fast_least < $fast_floor} {
    error "register file lead outside $lead +- $tolerance ps at the slow corner or under $fast_floor ps at the fast one"
  }
}

# the clock gate that drives each register file clock pin, by its clock input
proc register_file_gate_pins {file_pins} {
  set gate_pins {}
  foreach pin $file_pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {[llength $driver] != 1 || ![string match ICG* [get_property $gate ref_name]]} {
      error "[get_full_name $pin] is not driven by a clock gate of its own"
    }
    lappend gate_pins [get_pins [get_full_name $gate]/CLK]
  }
  return $gate_pins
}

# each register file clock gate goes into the channel beside the macro's clock pins, at the pin's height;
# legalization then finds the nearest free sites, and the gates stay there. The gate is sized up, since the
# macro pin's 25 fF make the smallest one slow.
proc place_register_file_gates {file_pins master} {
  set block [ord::get_db_block]
  set gap [expr {int(0.5 * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach pin $file_pins {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set gate [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    replace_cell [get_cells -of_objects $driver] $master
    set macro [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set pin_box [[$macro findITerm [get_property $pin lib_pin_name]] getBBox]
    set macro_box [$macro getBBox]
    set width [[$gate getMaster] getWidth]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $gap - $width}]
    } else {
      set x [expr {[$macro_box xMax] + $gap}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend gates $gate
  }
  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
  puts "cts: [llength $gates] register file clock gates placed beside their pins"
}

# true where the straight line between two points (dbu) passes through a box
proc line_crosses_box {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  set low 0.0
  set high 1.0
  foreach {delta start min max} [list [expr {$x2 - $x1}] $x1 $left $right [expr {$y2 - $y1}] $y1 $bottom $top] {
    if {$delta == 0} {
      if {$start < $min || $start > $max} {
        return 0
      }
      continue
    }
    set t1 [expr {double($min - $start) / $delta}]
    set t2 [expr {double($max - $start) / $delta}]
    if {$t1 > $t2} {
      lassign [list $t1 $t2] t2 t1
    }
    set low [expr {max($low, $t1)}]
    set high [expr {min($high, $t2)}]
    if {$low > $high} {
      return 0
    }
  }
  return 1
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# the first driver above a leaf that the tree did not add: a clock gate's output or the clock port
proc tree_source {leaf} {
  set inst $leaf
  while {[string match clkbuf_* [$inst getName]]} {
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        set input [$term getNet]
      }
    }
    set driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [$input getName]
    }
    set inst $driver
  }
  return [$inst getName]
}

# the level of a buffer that the tree builder added (leaf, or the number in its name), or "" for any other cell
proc tree_level {inst} {
  if {[regexp {^clkbuf_(leaf|\d+)_} [$inst getName] -> level]} {
    return $level
  }
  return ""
}

# a clock sink whose leaf buffer lies across the keep-out gets a wire round it that breaks the slew limit;
# it is moved to the nearest leaf buffer on its own side that hangs from the same gate or port, where that
# is nearer than its own leaf. A buffer of the tree whose driver lies across the keep-out is moved the same
# way, to the nearest buffer of the driver's level and tree on its side (the layout of commit d3ad20d had two
# leaf buffers of a gate of update port 1 at 88.8 ps of slew at the typical corner, on a wire round the
# keep-out from a buffer of the level above on its far side).
proc move_sinks_off_keepout {keepout buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lmap value $keepout { expr {round($value * $dbu)} }]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[tree_level $inst] ne ""} {
      lappend drivers $inst
    }
  }
  set sources [dict create]
  set levels [dict create]
  foreach driver $drivers {
    dict set sources $driver [tree_source $driver]
    dict set levels $driver [tree_level $driver]
  }
  set moved 0
  set far {}
  foreach leaf $drivers {
    lassign [inst_centre $leaf] leaf_x leaf_y
    set net [output_net $leaf]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      lassign [inst_centre [$term getInst]] x y
      if {![line_crosses_box $leaf_x $leaf_y $x $y $box]} continue
      set best ""
      set best_distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      foreach other $drivers {
        if {$other eq $leaf || [dict get $sources $other] ne [dict get $sources $leaf]
            || [dict get $levels $other] ne [dict get $levels $leaf]} continue
        lassign [inst_centre $other] other_x other_y
        if {[line_crosses_box $other_x $other_y $x $y $box]} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        if {[dict get $levels $leaf] eq "leaf"} {
          lappend far [list $leaf $net $term]
        } else {
          puts "cts: [[$term getInst] getName] stays on [$leaf getName] across the keep-out"
        }
        continue
      }
      set target [output_net $best]
      puts [format "cts: %s moved from %s to %s, %.1f um away" [[$term getInst] getName] [$leaf getName] \
        [$best getName] [expr {$best_distance / double($dbu)}]]
      $term disconnect
      $term connect $target
      incr moved
    }
  }
  puts "cts: $moved clock sinks and tree buffers moved off drivers across the keep-out"

  # a sink with no nearer leaf of its own tree gets a buffer of its own beside its leaf, which drives the
  # wire round the keep-out alone
  foreach item $far {
    lassign $item leaf net term
    set name "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"
    set pin ""
    foreach candidate [get_pins -of_objects [get_nets [string map {\\ {}} [$net getName]]]] {
      if {[get_full_name $candidate] eq $name} {
        set pin $candidate
      }
    }
    if {$pin eq ""} {
      error "no timing pin for $name"
    }
    lassign [inst_centre $leaf] leaf_x leaf_y
    insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clkbuf_keepout -net_name clknet_keepout \
      -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]]
    puts "cts: $name gets a buffer of its own beside [$leaf getName]"
  }
}
