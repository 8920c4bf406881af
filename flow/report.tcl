source flow/setup.tcl
source flow/clock_report.tcl
set stage $::env(REPORT_STAGE)
read_db $build/$stage.odb
set reports $build/reports
file mkdir $reports

# the placed design is timed with ideal clocks on estimates, the final one with its tree on extracted wires
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc constraints/mokolo_scl.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
  close $summary
}
