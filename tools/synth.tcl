set out_dir [lindex $argv 0]
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# slow corner, three thresholds; the ns macro views come last because the first file sets the units
set libs {}
foreach vt {RVT LVT SLVT} {
  set tag [string map {VT ""} $vt]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
read_liberty $libs
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# cells
# flops only where a scan twin exists (DFFHQN to SDFH), as the scan flops go in after the floorplan;
# the reset synchronizers keep the asynchronous DFFASRHQN, and no clock gate is inferred. AOI221x1 is left out
# because the router leaves an M1 corner spacing marker beside it (flow/cells.tcl)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* AOI221x1_ASAP7*}

# registers
# keep every register under its source name, since the layout check compares the netlist with the RTL by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator /

# design order: package, leaf wrappers, then each unit's parts ahead of the unit, in pipeline order, then the top
set sources [list $rtl_dir/scl_pkg.sv]
foreach leaf {scl_sync scl_reset_sync scl_clock_gate scl_sram_2p_128x64 scl_sram_2p_64x64} {
  lappend sources $rtl_dir/$leaf.sv
}
foreach unit {ring_node cdc_fifo regs tile_in hfilt vweight psum out} {
  lappend sources {*}[lsort [glob -nocomplain $rtl_dir/scl_${unit}_*.sv]] $rtl_dir/scl_$unit.sv
}
lappend sources $rtl_dir/mokolo_scl.sv
read_rtl -top mokolo_scl $sources
set_keep_hierarchy -all -across
link_design mokolo_scl

# instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# the netlist serves the 1.41 GHz revision too, whose rounds change no logic, so synthesis aims below that period
# (flow/flow.mk)
set ::env(SDC_MODE) func
set ::env(SDC_CLK_PERIOD) $::env(SYNTH_CLK_PERIOD)
read_sdc -read_dir /opt/signoff constraints/mokolo_scl.sdc

# port budgets count from the mean arrival at the registers, so the tree's latency cancels on port paths;
# by default gatesyn charges it to them, which made a reset-to-output path set the clock for the whole design
set_layout_estimate -figures {latency 0}

synthesize
report_results > $out_dir/1_synth_report.txt
report_cell_usage -flat > $out_dir/1_synth_cells.txt
report_checks -path_count 20 > $out_dir/1_synth_timing.txt
write_netlist -flat -paths $out_dir/1_synth.v

# cells and area by unit, from the first level of the flattened names; the register files apart.
# gates with a made-up name at the top (such as the inverters behind QN) go with the unit that drives them
proc unit_of {cell} {
  set name [get_full_name $cell]
  if {[string first / $name] >= 0} {
    return [lindex [split $name /] 0]
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set pins [[$pin net] pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {[$other is_driver] && ![$other is_top_level_port]} {
        set driver [get_full_name [$other instance]]
        if {[string first / $driver] >= 0} {
          $pins finish
          return [lindex [split $driver /] 0]
        }
      }
    }
    $pins finish
  }
  return (top)
}

set unit_cells [dict create]
set unit_area [dict create]
set macros 0
set macro_area 0.0
foreach cell [get_cells *] {
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set unit [unit_of $cell]
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
set report [open $out_dir/1_synth_units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  set area [dict get $unit_area $unit]
  puts $report [format "%-24s %8d %12.1f" $unit $cells $area]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %8d %12.1f" total $total_cells $total_area]
puts $report [format "%-24s %8d %12.1f" macros $macros $macro_area]
close $report
