# laypnr's finish_route mends most of the markers that the router leaves where it stops gaining
proc mend_route {} {
  finish_route
}


source [file join $::env(LAYOUT_HOOKS) wiring.tcl]
