# gatesyn script: the flow's synthesis script, run unchanged, with its inner stages kept
# for eqcheck. The stages do not change the netlist, which the make recipe compares byte
# for byte with the flow's own.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
