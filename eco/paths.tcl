source flow/setup.tcl
source flow/cells.tcl
source eco/read_design.tcl
set round_dir $::env(ECO_ROUND_DIR)
set target $::env(ECO_SETUP_MARGIN)
set path_limit $::env(ECO_PATH_LIMIT)

timing_summary $round_dir/before.txt
if {[info procs eco_diagnosis] ne ""} {
  eco_diagnosis $round_dir/diagnosis.tsv $target
}

# paths under the aim, up to ten an end
set paths {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  foreach path [find_timing_paths -path_delay max -scenes slow -path_group [list $group] -slack_max $target \
    -group_path_count $path_limit -endpoint_path_count 10 -sort_by_slack] {
    lappend paths [list [string map {" " _} $group] $path]
  }
}
if {[llength $paths] >= $path_limit} {
  error "eco: $path_limit or more paths under $target ps, over ECO_PATH_LIMIT"
}

# names hold brackets, which patterns would read as sets
proc named {kind name} {
  $kind [string map {[ \\[ ] \\]} $name]
}

proc kind_of {inst} {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return macro
  }
  set cell [named get_cells [$inst getName]]
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
    return register
  }
  if {[$inst isDoNotTouch]} {
    return kept
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return cell
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# driving stages of each path
set out [open $round_dir/paths.tsv w]
puts $out [join {path end group slack stage instance master kind in_pin out_pin load arc_ps wire_ps slew_ps load_ff \
  fanout x_um y_um hold_ps} \t]
set candidates [dict create]
set wide_nets [dict create]
set long_wires [dict create]
set index 0
foreach entry $paths {
  lassign $entry group path
  incr index
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set stage 0
  set in_pin ""
  set in_arrival 0.0
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set driver ""
      continue
    }
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      set in_pin $pin
      set in_arrival $arrival
      if {$driver eq ""} continue

      # load of the stage before
      lassign $driver out_pin out_arrival arc
      set inst [$block findInst [get_full_name [get_property $out_pin instance]]]
      set kind [kind_of $inst]
      set net [get_nets -of_objects $out_pin]
      set fanout [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      set wire [expr {$arrival - $out_arrival}]
      set load [get_full_name $pin]
      lassign [center $inst] x y
      set name [get_full_name [get_property $out_pin instance]]
      puts $out [join [list $index $end $group [format %.2f $slack] [incr stage] $name [[$inst getMaster] getName] \
        $kind [lindex $driver 3] [get_name $out_pin] $load [format %.2f $arc] [format %.2f $wire] \
        [format %.2f [get_property $out_pin slew_max]] [format %.3f [get_property $net capacitance]] $fanout \
        [format %.3f $x] [format %.3f $y] [format %.2f [get_property $out_pin slack_min]]] \t]
      if {$kind eq "cell"} {
        dict set candidates $name 1
      }
      if {$kind in {cell macro register} && ![get_property $pin is_port]} {
        set driver_pin [get_full_name $out_pin]
        if {$fanout >= $::env(ECO_FANOUT)} {
          dict set wide_nets $driver_pin $load 1
        }
        if {$wire >= $::env(ECO_WIRE_PS)} {
          set load_inst [$block findInst [get_full_name [get_property $pin instance]]]
          lassign [center $load_inst] load_x load_y
          dict set long_wires "$driver_pin $load" [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]
        }
      }
      set driver ""
      continue
    }
    set arc [expr {$in_pin eq "" ? 0.0 : $arrival - $in_arrival}]
    set driver [list $pin $arrival $arc [expr {$in_pin eq "" ? "-" : [get_name $in_pin]}]]
    set in_pin ""
  }
}
close $out

# the kit's masters by function (AO332 of AO332x1_ASAP7_75t_R), less the flow's dont_use
set vt_rank {R 0 L 1 SL 2}
set families [dict create]
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {[get_property $cell dont_use] || [dict exists $families _seen $name]} continue
  dict set families _seen $name 1
  if {[regexp {^(\w+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive flag vt]} {
    dict lappend families $base [list $name [string map {p .} $drive] $vt]
  }
}
dict unset families _seen

# faster thresholds, the next two drives, and the next drive one threshold faster
proc alternatives {master} {
  global families vt_rank
  if {![regexp {^(\w+?)x(p?\d+(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive flag vt]} {
    return {}
  }
  set drive [string map {p .} $drive]
  set rank [dict get $vt_rank $vt]
  set same_drive {}
  set stronger {}
  foreach entry [dict get $families $base] {
    lassign $entry name other_drive other_vt
    set other_rank [dict get $vt_rank $other_vt]
    if {$other_drive == $drive && $other_rank > $rank} {
      lappend same_drive $name
    } elseif {$other_drive > $drive && $other_rank - $rank in {0 1}} {
      lappend stronger [list $name $other_drive $other_rank]
    }
  }
  set choice $same_drive
  set drives [lsort -real -unique [lmap entry $stronger {lindex $entry 1}]]
  foreach entry $stronger {
    lassign $entry name other_drive other_rank
    set step [lsearch -exact -real $drives $other_drive]
    if {($other_rank == $rank && $step < 2) || ($other_rank == $rank + 1 && $step == 0)} {
      lappend choice $name
    }
  }
  return $choice
}

# least slack of some pins
proc least {pins property} {
  set slack 1e30
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# setup through a cell and at its drivers, whose other loads a larger cell slows
proc setup_around {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    } elseif {[set net [get_nets -quiet -of_objects $pin]] ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  least $pins slack_max
}

proc outputs {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# trials of sizes and thresholds, each taken back
set out [open $round_dir/trials.tsv w]
puts $out [join {instance master alternative setup_before setup_after hold_before hold_after} \t]
set trials 0
foreach name [dict keys $candidates] {
  set cell [named get_cells $name]
  set master [get_name [get_property $cell liberty_cell]]
  set setup_before [setup_around $cell]
  set hold_before [least [outputs $cell] slack_min]
  foreach alternative [alternatives $master] {
    if {![replace_cell $cell $alternative]} {
      error "eco: $name could not take $alternative"
    }
    puts $out [join [list $name $master $alternative [format %.2f $setup_before] [format %.2f [setup_around $cell]] \
      [format %.2f $hold_before] [format %.2f [least [outputs $cell] slack_min]]] \t]
    replace_cell $cell $master
    incr trials
  }
}
close $out

# buffers: the other loads of a wide net behind a buffer of their own, and a buffer half way along a long wire.
# New nets have no extracted parasitics, so each is timed on placement estimates before and after, and the
# difference is added to the slack on the parasitics read.
set tried {}
dict for {driver path_loads} $wide_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [named get_pins $driver]] -filter "direction == input"] {
    if {![dict exists $path_loads [get_full_name $pin]]} {
      lappend loads [get_full_name $pin]
    }
  }
  if {[llength $loads] >= 2} {
    lappend tried [list isolate $driver {} $loads [dict keys $path_loads]]
  }
}
dict for {key place} $long_wires {
  lassign $key driver load
  lappend tried [list repeat $driver $place [list $load] [list $load]]
}
set read [dict create]
foreach trial $tried {
  lassign $trial kind driver place loads path_loads
  dict set read $trial [list [least [lmap pin $path_loads {named get_pins $pin}] slack_max] \
    [least [lmap pin $loads {named get_pins $pin}] slack_max]]
}

estimate_parasitics -placement
set out [open $round_dir/buffers.tsv w]
puts $out [join {buffer kind driver cell x_um y_um loads path_loads setup_before setup_after side_before side_after \
  hold_after} \t]
set buffers 0
foreach trial $tried {
  lassign $trial kind driver place loads path_loads
  lassign [dict get $read $trial] setup_read side_read
  set critical [lmap pin $path_loads {named get_pins $pin}]
  set others [lmap pin $loads {named get_pins $pin}]
  set setup_before [least $critical slack_max]
  set side_before [least $others slack_max]
  foreach buffer_cell $::env(ECO_BUFFERS) {
    set options [list -buffer_cell $buffer_cell -load_pins $others -buffer_name eco_trial -net_name eco_trial]
    if {$place ne ""} {
      lappend options -location $place
    }
    set buffer [insert_buffer {*}$options]
    estimate_parasitics -placement
    set output [outputs $buffer]
    set setup_after [least $critical slack_max]
    puts $out [join [list [incr buffers] $kind $driver $buffer_cell {*}[expr {$place eq "" ? {- -} : $place}] \
      [join $loads " "] [join $path_loads " "] [format %.2f $setup_read] \
      [format %.2f [expr {$setup_read + $setup_after - $setup_before}]] [format %.2f $side_read] \
      [format %.2f [expr {$side_read + [least $output slack_max] - $side_before}]] \
      [format %.2f [least $output slack_min]]] \t]
    remove_buffers [list $buffer]
    estimate_parasitics -placement
  }
}
close $out
puts "eco: [llength $paths] paths under $target ps, [dict size $candidates] cells on them, $trials trials of sizes\
  and thresholds, $buffers of buffers"
