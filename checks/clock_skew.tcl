source flow/setup.tcl
set database $::env(CLOCK_TREE_DB)
set report_file $::env(CLOCK_SKEW_REPORT)
set skew_max $::env(CLOCK_SKEW_MAX)
set lead_min $::env(REGISTER_FILE_LEAD_MIN)
set lead_aim $::env(REGISTER_FILE_LEAD_AIM)
set slew_max $::env(CLOCK_SLEW_MAX)

read_db $database

# the constraints take the port budgets from the built tree, as in the flow's later stages
set ::clock_tree_built 1
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# the tree's own figures, without the derates for on-chip variation
unset_timing_derate
if {[string match 6_final* [file tail $database]]} {
  set spef [file join [file dirname $report_file] clock_skew.spef]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# sinks
set register_pins {}
set register_file_pins {}
set port_pins {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock"] {
  set name [get_full_name $pin]
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_file_pins $pin
  } else {
    lappend register_pins $pin
    if {[regexp {^u_psum/g_port\[\d+\]\.u_port/} $name]} {
      lappend port_pins $pin
    }
  }
}

set failures {}
set out [open $report_file w]
puts $out "database $database"
puts $out "sinks: [llength $register_pins] register clock pins, [llength $register_file_pins] register file clock pins,\
  [llength $port_pins] of them update port registers"
if {[llength $register_file_pins] == 0 || [llength $port_pins] == 0} {
  lappend failures "no register file or update port clock pins found"
}

# late arrival of the rising edge at each sink, by clock
proc arrivals {pins scene} {
  set found [dict create]
  set unclocked {}
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict lappend found $clock $late
    set ::sink_late($scene,$clock,[get_full_name $pin]) $late
  }
  return [list $found $unclocked]
}

# the clock gate that a register's clock passes through, through buffers and inverters of the tree; empty for a
# register on a free branch
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    if {[info exists ::gate_of_net([$net getName])]} {
      return $::gate_of_net([$net getName])
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set ::gate_of_net([$net getName]) [$inst getName]
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc spread {values} {
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $least $mean $most]
}

puts $out ""
puts $out [format "%-6s %-9s %-15s %7s %9s %9s %9s %9s" corner clock sinks count min_ps mean_ps max_ps skew_ps]
set summary {}
foreach scene {slow fast} {
  lassign [arrivals $register_pins $scene] registers unclocked
  if {[llength $unclocked] > 0} {
    lappend failures "$scene: [llength $unclocked] register clock pins without a clock arrival, such as [lindex $unclocked 0]"
  }
  foreach clock {clk ring_clk} {
    if {![dict exists $registers $clock]} {
      lappend failures "$scene: no register on $clock"
      continue
    }
    lassign [spread [dict get $registers $clock]] least mean most
    set skew [expr {$most - $least}]
    puts $out [format "%-6s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $scene $clock registers \
      [llength [dict get $registers $clock]] $least $mean $most $skew]
    lappend summary [format "%s %s skew %.1f ps, insertion %.0f to %.0f ps" $scene $clock $skew $least $most]
    if {$skew_max ne "" && $skew > $skew_max} {
      lappend failures [format "%s: %s register skew %.1f ps over %.1f ps" $scene $clock $skew $skew_max]
    }
  }

  # clk sinks behind clock gates against those on free branches
  if {$scene eq "slow"} {
    set gated_pins [dict create]
    foreach pin $register_pins {
      dict set gated_pins [get_full_name $pin] [gate_of $pin]
    }
  }
  set free {}
  set gated {}
  set by_gate [dict create]
  dict for {name gate} $gated_pins {
    if {![info exists ::sink_late($scene,clk,$name)]} continue
    set late $::sink_late($scene,clk,$name)
    if {$gate eq ""} {
      lappend free $late
    } else {
      lappend gated $late
      dict lappend by_gate $gate $late
    }
  }
  if {[llength $free] == 0 || [llength $gated] == 0} {
    lappend failures "$scene: no register found behind a clock gate or on a free branch"
  } else {
    lassign [spread $free] free_least free_mean free_most
    lassign [spread $gated] gated_least gated_mean gated_most
    puts $out [format "%-6s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $scene clk "free branches" \
      [llength $free] $free_least $free_mean $free_most [expr {$free_most - $free_least}]]
    puts $out [format "%-6s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $scene clk "behind gates" \
      [llength $gated] $gated_least $gated_mean $gated_most [expr {$gated_most - $gated_least}]]
    set gate_means {}
    dict for {gate values} $by_gate {
      lappend gate_means [lindex [spread $values] 1]
    }
    lassign [spread $gate_means] gate_least gate_mean gate_most
    puts $out [format "%-6s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $scene clk "gate means" \
      [dict size $by_gate] $gate_least $gate_mean $gate_most [expr {$gate_most - $gate_least}]]
    lappend summary [format "%s behind gates %+.1f ps from the free branches' mean, gate means over %.1f ps" \
      $scene [expr {$gated_mean - $free_mean}] [expr {$gate_most - $gate_least}]]
  }

  # the register files' clock pins lead the update port registers
  lassign [arrivals $port_pins $scene] ports unclocked
  lassign [arrivals $register_file_pins $scene] files unclocked_files
  if {[llength $unclocked_files] > 0 || ![dict exists $files clk] || ![dict exists $ports clk]} {
    lappend failures "$scene: register file or update port clock pins without a clk arrival"
    continue
  }
  lassign [spread [dict get $ports clk]] port_least port_mean port_most
  lassign [spread [dict get $files clk]] least mean most
  puts $out [format "%-6s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $scene clk "update ports" \
    [llength [dict get $ports clk]] $port_least $port_mean $port_most [expr {$port_most - $port_least}]]
  puts $out [format "%-6s %-9s %-15s %7d %9.1f %9.1f %9.1f %9.1f" $scene clk "register files" \
    [llength [dict get $files clk]] $least $mean $most [expr {$most - $least}]]
  set lead_least [expr {$port_mean - $most}]
  set lead_mean [expr {$port_mean - $mean}]
  lappend summary [format "%s register file lead %.1f ps (mean %.1f)" $scene $lead_least $lead_mean]
  if {$lead_least < $lead_min} {
    lappend failures [format "%s: a register file clock pin leads the update ports by %.1f ps, under %.1f ps" \
      $scene $lead_least $lead_min]
  }
  if {$scene eq "slow"} {
    puts $out [format "slow register file lead: least %.1f ps, mean %.1f ps, aimed at %.1f ps" \
      $lead_least $lead_mean $lead_aim]
  }
}

# slew at every pin of the clock network: tree buffers, clock gates, register and register file clock pins
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
if {[llength $clock_pins] < [llength $register_pins] + [llength $register_file_pins]} {
  lappend failures "[llength $clock_pins] clock network pins, fewer than the clock pins of the registers and register files"
}
puts $out ""
puts $out "slew at the [llength $clock_pins] pins of the clock network, the greater of rise and fall"
foreach scene {typical slow} {
  set slews {}
  foreach pin $clock_pins {
    with_output_to_variable text { report_slews -scenes $scene -digits 2 $pin }
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      lappend failures "$scene: no slew at [get_full_name $pin]"
      continue
    }
    lappend slews [list [get_full_name $pin] [expr {max($rise, $fall)}]]
  }
  if {[llength $slews] == 0} {
    lappend failures "$scene: no clock network pin with a slew"
    continue
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  lassign [lindex $slews 0] worst_pin worst
  set over 0
  while {$over < [llength $slews] && [lindex $slews $over 1] > $slew_max} {
    incr over
  }
  puts $out [format "%-7s worst %.1f ps at %s, %d pins over %.1f ps" $scene $worst $worst_pin $over $slew_max]
  lappend summary [format "%s clock slew %.1f ps at %s" $scene $worst $worst_pin]
  if {$scene eq "typical"} {
    foreach entry [lrange $slews 0 [expr {$over - 1}]] {
      puts $out [format "        %7.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
    }
    if {$over > 0} {
      lappend failures [format "typical: %d clock network pins over %.1f ps of slew, worst %.1f ps at %s" \
        $over $slew_max $worst $worst_pin]
    }
  }
}

puts $out ""
puts $out [join $summary \n]
foreach failure $failures {
  puts $out "FAIL $failure"
}
close $out

if {[llength $failures] > 0} {
  puts "clock-skew: FAIL [lindex $failures 0][expr {[llength $failures] > 1 ? " (and [expr {[llength $failures] - 1}] more)" : ""}]"
} else {
  puts "clock-skew: PASS [join $summary {; }] in [file tail $database]"
}
