# Synthesis stages for the equivalence check

# Run the flow's synthesis script with its inner stages written out. The
# stages only guide the checker and leave the netlist as the flow makes it.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages_dir
}

source tools/synth.tcl
