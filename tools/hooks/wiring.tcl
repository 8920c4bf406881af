# laypnr's check_wiring finds opens and dead ends by metal alone; each fault as {kind net x y}, in microns
proc wiring_faults {} {
  tee -quiet -variable report {check_wiring -verbose}
  if {![regexp {check_wiring: (\d+) fault} $report -> count]} {
    error "check_wiring gave no count of faults"
  }
  set faults {}
  foreach {- kind net x y} [regexp -all -inline -line {^(\w+) (\S+) \w+ \(([-0-9.]+), ([-0-9.]+)\)$} $report] {
    lappend faults [list $kind [string map {\\ ""} $net] $x $y]
  }
  if {[llength $faults] != $count} {
    error "check_wiring gave $count faults, [llength $faults] read from its report"
  }
  return $faults
}
