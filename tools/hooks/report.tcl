source [file join $::env(LAYOUT_HOOKS) wiring.tcl]
