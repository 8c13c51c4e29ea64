# Timing of one mode at one corner

source flow/settings.tcl
source flow/signoff_libs.tcl
set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set_thread_count $threads
file mkdir $build/final/timing

# Load one corner only
# Sign-off times each mode and corner in a session of its own. With two corners
# loaded, a group clock takes the slow latency up to its gate at the fast
# corner too.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_VIEW_DB)

# Time the open extraction with the mode's own constraints
# The parasitics come first, because the port budgets pick their reference
# pins from the extracted clock arrivals.
read_spef [corner_spef $build/final/open/$top.spef $corner]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the slack and the worst paths
set report [open $build/final/timing/${mode}_$corner.rpt w]
puts $report [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    >> $build/final/timing/${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    >> $build/final/timing/${mode}_$corner.rpt
