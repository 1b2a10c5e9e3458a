# Synthesis with stage files

# Run the flow's synthesis script, adding the stage folder to synthesize
# The stages guide the proof and leave the netlist as it was.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(SYNTH_STAGES) {*}$args
}
source [file join [file dirname [info script]] .. synth synth.tcl]
