# Synthesis stages for the equivalence check

# Run the flow's synthesis script with its inner stages written out. The
# stages only guide the checker and leave the netlist as the flow makes it.
# The hints on the inferred clock gates go beside the stages.
set stages_dir [lindex $argv 0]
set hints_dir [lindex $argv 1]
set argv [lrange $argv 2 end]

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::stages_dir
    write_hints $::hints_dir
}

source tools/synth.tcl
