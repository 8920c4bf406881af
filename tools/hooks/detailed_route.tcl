# laypnr's finish_route mends most of the markers that the router leaves where it stops gaining
proc mend_route {} {
  finish_route
}


source [file join $::env(LAYOUT_HOOKS) wiring.tcl]

# laypnr's repair_routed_timing repairs setup and hold on extracted parasitics of the routed design, routes what
# it changed and undoes a round whose route came out worse; its hold repair keeps the setup margin too
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -setup_margin $setup_margin] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}
