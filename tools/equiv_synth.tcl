# Synthesis as in synth.tcl, with the inner stages kept for eqcheck
# synthesize -stages leaves the netlist as it is, so the netlist of this run
# must equal the flow's own, which the equivalence recipe checks.

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(STAGES_DIR)
}

source [file join [file dirname [info script]] synth.tcl]
