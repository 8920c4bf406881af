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
