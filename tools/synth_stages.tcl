# the flow's synthesis script, with the inner stages written to EQUIVALENCE_STAGES as hints for eqcheck;
# the stages do not change the netlist
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(EQUIVALENCE_STAGES)
}

source tools/synth.tcl
