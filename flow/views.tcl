source flow/setup.tcl
read_db $build/6_final.odb
set views $build/views
set view $::env(VIEW)
set ::clock_tree_built 1

# netlist without fill, parasitics by the platform's rules, and the abstract
if {$view eq "layout"} {
  read_sdc constraints/mokolo_scl.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set fill [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} continue
    set master
  }]]
  write_verilog -remove_cells $fill $views/mokolo_scl.v
  write_abstract_lef $views/mokolo_scl.lef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/mokolo_scl.spef
}

# constraints of one mode as the layout has them
if {$view eq "sdc"} {
  read_sdc constraints/mokolo_scl.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/mokolo_scl_$::env(SDC_MODE).sdc
}

# timing model of one corner, without the drivers of the ports, whose delay the top adds itself
if {$view eq "model"} {
  read_sdc $views/model.sdc
  set_propagated_clock [all_clocks]
  read_spef $views/mokolo_scl.spef
  set corner $::env(LAYOUT_CORNERS)
  write_timing_model -corner $corner -library_name mokolo_scl_$corner $views/mokolo_scl_$corner.lib
}
