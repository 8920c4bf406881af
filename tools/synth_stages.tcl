# the flow's synthesis once more, keeping the inner stages that guide the equivalence proof;
# they do not change the netlist, which is written beside them
set stages_dir [lindex $argv 1]
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages_dir
}
source tools/synth.tcl
