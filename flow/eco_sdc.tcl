# Resolved constraints of one mode at one corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set target $build/8_eco/sdc/${mode}_$corner.sdc
set_thread_count $threads

# Load the routed layout at one corner
# Sign-off resolves the port budgets of each mode in a session with one
# corner loaded, and the reference pin that lies nearest the mean clock
# arrival can differ between corners, so each corner gets a file of its own.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build/8_eco/open/$top.odb

# Read the mode on the open extraction
# The reference pins follow the extracted clock arrivals, so the parasitics
# come first.
read_spef $build/8_eco/routed_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write every value resolved
file mkdir [file dirname $target]
write_sdc -digits 6 $target.new
set in [open $target.new]
set text [read $in]
close $in
if {[regexp -line {^(source\s.*|[^#].*(/opt/|at_mean_arrival).*)$} $text line]} {
    error "eco_sdc: $mode at $corner: written constraints still depend on a script: $line"
}
file rename -force $target.new $target
puts "eco_sdc: $mode at $corner written to $target"
