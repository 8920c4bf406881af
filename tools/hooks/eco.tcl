# laypnr's finish_route mends most of the markers that the router leaves where it stops gaining
proc mend_route {} {
  finish_route
}

source [file join $::env(LAYOUT_HOOKS) wiring.tcl]

# laypnr's report_failing_paths tells by register whether logic, wire or skew is at fault, for the engineer who
# reads the round's paths; the planning does not read it
proc eco_diagnosis {file slack} {
  report_failing_paths -format tsv -scene slow -slack_max $slack -file $file
}

# laypnr times the inputs of a gate that carry one signal as switching together, and sign-off's timer takes them
# one at a time, so the round's timer does too. On the reset gate of m_axi_wvalid's paths this was 5.7 ps at slow.
set_joint_inputs 0
