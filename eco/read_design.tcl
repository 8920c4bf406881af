read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# the layout tool's own settings for the round, ahead of any timing
stage_hook eco

# the port budgets count from the tree's mean arrival, so the parasitics go in ahead of the constraints, and
# again after them, since a load that the constraints set reaches a reduced net only then
set parasitics [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
dict for {corner spef} $parasitics {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
dict for {corner spef} $parasitics {
  read_spef -corner $corner $spef
}

set clk_period [get_property [get_clocks clk] period]
if {abs($clk_period - $::env(ECO_PERIOD)) > 0.001} {
  error "eco: clk has a period of $clk_period ps in $::env(ECO_SDC), the revision runs at $::env(ECO_PERIOD) ps"
}

# parasitics of another layout leave loaded nets bare; unused inputs and open outputs have none anyway
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) } $line] || [string trim $line] eq ""} continue
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    error "eco: cannot read this line of the annotation report: $line"
  }
  set name [string map {\\ ""} $name]
  set port [$block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$inst eq "NULL"} {
      error "eco: unannotated driver $name is neither a port nor an instance pin"
    }
    set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  }
}
if {$bare > 0} {
  error "eco: $bare loaded nets have no parasitics in $::env(ECO_SPEF_SLOW)"
}

# sign-off times one corner in a session, and its timer reads an output's reference pin on the data's side (late
# for setup, early for hold) without credit for the shared tree, where this one reads it as a capturing register.
# The port budgets are therefore set again from the register nearest the mean clock arrival at each corner, setup
# from slow's late arrival and hold from fast's early one. Outputs count from the clock's edge, and inputs keep
# their reference pin with the delay moved by the difference.
proc edge_arrival {pin clock corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "eco: no arrival of $clock at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

# the constraints as the timer holds them, a command to a line
set stream [file tempfile sdc_file]
close $stream
write_sdc -no_timestamp -digits 6 $sdc_file
set stream [open $sdc_file]
set commands [split [regsub -all { +} [string map [list "\\\n" " "] [read $stream]] " "] \n]
close $stream
file delete $sdc_file

# port delays with a reference pin, and path delays that ignore clock latency
set port_delays {}
set port_clocks [dict create]
set path_delays {}
foreach line $commands {
  if {[regexp {^set_(max|min)_delay -ignore_clock_latency (.*) (\S+)$} $line -> side points limit]} {
    lappend path_delays [list $side $points $limit $line]
  }
  if {![string match {set_*put_delay *-reference_pin *} $line]} continue
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\]( -max| -min)? -add_delay }
  append pattern {-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
  if {![regexp $pattern $line -> direction delay clock side pin port]} {
    error "eco: cannot read this port delay of the constraints: $line"
  }
  if {[dict exists $port_clocks $port] && [dict get $port_clocks $port] ne $clock} {
    error "eco: $port has delays on two clocks, which the budgets below would not keep"
  }
  dict set port_clocks $port $clock
  foreach side [expr {$side eq "" ? {max min} : [string range $side 2 end]}] {
    lappend port_delays [list $direction $delay $clock $side [get_pins $pin] [get_ports $port]]
  }
}

# the nearest register and the reference pins, at each corner, before any delay changes
set nearest [dict create]
foreach clock [lsort -unique [dict values $port_clocks]] {
  set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach corner {slow fast} {
    set middles [dict create]
    foreach pin $registers {
      lassign [edge_arrival $pin $clock $corner] early late
      dict set middles $pin [expr {($early + $late) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $middles]] / [dict size $middles]}]
    set pin [lindex [lsort -real -index 1 [lmap {pin middle} $middles {list $pin [expr {abs($middle - $mean)}]}]] 0 0]
    dict set nearest $clock $corner [edge_arrival $pin $clock $corner]
    lassign [dict get $nearest $clock $corner] early late
    puts "eco: $clock budgets at $corner from [get_full_name $pin], early $early ps, late $late ps, mean\
      [format %.3f $mean] ps"
  }
}
set own [dict create]
foreach entry $port_delays {
  lassign $entry direction delay clock side pin port
  foreach corner {slow fast} {
    if {![dict exists $own $pin $corner]} {
      dict set own $pin $corner [edge_arrival $pin $clock $corner]
    }
  }
}

# budgets set again
set outputs [dict create]
foreach entry $port_delays {
  lassign $entry direction delay clock side pin port
  lassign [dict get {max {slow 1} min {fast 0}} $side] corner index
  set arrival [lindex [dict get $nearest $clock $corner] $index]
  if {$direction eq "output"} {
    set_output_delay [expr {$delay - $arrival}] -clock $clock -$side $port
    dict set outputs $clock [get_full_name $port] $port
  } else {
    set moved [expr {$delay + $arrival - [lindex [dict get $own $pin $corner] $index]}]
    set_input_delay $moved -clock $clock -$side -reference_pin $pin $port
  }
}

# a path delay that ignores clock latency counts from an output's delay as the constraints give it, so where one
# can reach these outputs it is set again for them with the arrival taken off its limit
foreach entry $path_delays {
  lassign $entry side points limit line
  set clocks [dict keys $outputs]
  if {[regexp {^(.*) -to \[get_clocks \{(\S+)\}\]$} $points -> points clock]} {
    set clocks [lsearch -inline -all -exact $clocks $clock]
  } elseif {[regexp {(^|\s)-(rise_|fall_)?to\s} $points]} {
    error "eco: cannot set this path delay again for the outputs: $line"
  }
  lassign [dict get {max {slow 1} min {fast 0}} $side] corner index
  foreach clock $clocks {
    set ports [dict values [dict get $outputs $clock]]
    set limit_here [expr {$limit - [lindex [dict get $nearest $clock $corner] $index]}]
    eval "set_${side}_delay $limit_here -ignore_clock_latency $points -to \$ports"
  }
}

# timing summary
proc timing_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%-5s setup_wns %9.2f setup_tns %11.2f hold_wns %9.2f hold_tns %11.2f" $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  set groups {}
  set failing 0
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_delay max -scenes slow -path_group [list $group] -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    lappend groups [string map {" " _} $group] [llength $ends]
    incr failing [llength $ends]
  }
  puts $out "failing_ends $failing $groups"
  close $out
}
