source flow/setup.tcl
source flow/clock_report.tcl
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
set reports $build/reports
file mkdir $reports

# the placed design is timed with ideal clocks on estimates, the final one with its tree on extracted wires
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  tee -quiet -variable sdc_messages {read_sdc constraints/mokolo_scl.sdc}
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl

  # extraction refuses a layout with open nets; the timing is then on placement estimates and says so
  set extraction_refused [catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]
  if {!$extraction_refused} {
    # read back for both corners, since the extraction's own annotation left the fast corner's clock
    # arrivals at about half of what the written parasitics give
    write_spef $build/$stage.spef
    read_spef $build/$stage.spef
  } else {
    puts "report: extraction refused ($message), timing on placement estimates"
    estimate_parasitics -placement
  }
} else {
  read_sdc constraints/mokolo_scl.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# summary by corner
set summary [open $reports/${stage}_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup_wns %9.1f setup_tns %12.1f hold_wns %9.1f hold_tns %12.1f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $summary

# worst paths
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $reports/${stage}_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 1 > $reports/${stage}_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# worst setup slack by unit, from the 5000 worst ends at the slow corner
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    return (top)
  }
  return $unit
}
set worst [dict create]
set failing [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -sort_by_slack] {
  set slack [get_property $path_end slack]
  set end [get_full_name [get_property $path_end endpoint]]
  set key "[unit_of [get_full_name [get_property $path_end startpoint]]] -> [unit_of $end]"
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack $end]
    dict set failing $key 0
  }
  if {$slack < 0} {
    dict incr failing $key
  }
}
set by_unit [open $reports/${stage}_units.txt w]
puts $by_unit [format "%-40s %9s %8s  %s" "from -> to" worst_ps failing "worst end"]
dict for {key found} $worst {
  lassign $found slack end
  puts $by_unit [format "%-40s %9.1f %8d  %s" $key $slack [dict get $failing $key] $end]
}
close $by_unit

# area and cells
tee -file $reports/${stage}_area.txt -quiet {report_design_area}
tee -file $reports/${stage}_cells.txt -quiet {report_cell_usage}

# clock arrivals, router checks and antennas of the final design
if {$stage eq "6_final"} {
  report_clock_arrivals $reports/${stage}_clocks.txt
  drt::check_drc -output_file $reports/${stage}_drc.rpt
  set drc [open $reports/${stage}_drc.rpt]
  set markers [regexp -all {violation type} [read $drc]]
  close $drc
  set antennas [check_antennas -report_file $reports/${stage}_antenna.rpt]
  set summary [open $reports/${stage}_summary.txt a]
  puts $summary "router markers $markers, antenna violations $antennas"
  if {$extraction_refused} {
    puts $summary "extraction refused ($message); the slacks above are on placement estimates"
  }
  close $summary

  # the layout's own gate: what the checks in CI read
  set block [ord::get_db_block]
  set gate [open $reports/${stage}_gate.txt w]
  puts $gate "setup_wns_ps [worst_slack -max -scene slow]"
  puts $gate "hold_wns_ps [worst_slack -min -scene fast]"
  puts $gate "router_markers $markers"
  puts $gate "antenna_violations $antennas"
  puts $gate "extraction_refused $extraction_refused"

  # constraints that matched nothing
  puts $gate "unmatched_constraints [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]"

  # endpoints that no clock or delay constrains; input ports that drive nothing (the unused bits of each
  # stream sample, tlast) are no endpoints and are left out
  tee -quiet -variable unconstrained {check_setup -unconstrained_endpoints -verbose}
  set listed 0
  set endpoints {}
  foreach line [split $unconstrained \n] {
    if {[regexp {(\d+) unconstrained endpoint} $line -> count]} {
      set listed $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend endpoints $name
    } elseif {[string trim $line] ne ""} {
      error "check_setup printed what this script cannot read: $line"
    }
  }
  if {[llength $endpoints] != $listed} {
    error "check_setup counted $listed unconstrained endpoints and listed [llength $endpoints]"
  }
  set unused 0
  foreach name $endpoints {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      incr unused
    }
  }
  puts $gate "unconstrained_endpoints [expr {$listed - $unused}]"
  puts $gate "unused_inputs $unused"

  # macros: fixed, inside the core, in a legal orientation and clear of each other
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  set illegal 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$macro getOrient] ni {R0 MY MX R180}} {
      incr illegal
      continue
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        incr illegal
        break
      }
    }
  }
  puts $gate "macros [llength $macros]"
  puts $gate "illegal_macros $illegal"

  # supply pins left open
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  puts $gate "unconnected_supplies $open_supplies"

  # signal nets with two or more pins and no wire, and faults that only a check of the wiring finds
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts $gate "unrouted_nets $unrouted"
  stage_hook report
  if {[info procs wiring_faults] eq ""} {
    error "no check of the wiring for this layout tool"
  }
  puts $gate "wiring_faults [llength [wiring_faults]]"
  close $gate
}
