# Slack of one SDC at one corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set sdc $::env(FLOW_SLACK_SDC)
set report $::env(FLOW_SLACK_REPORT)
set_thread_count $threads

foreach path [list $sdc $::env(FLOW_VIEW_DB) $build/final/$top.spef] {
    if {![file isfile $path]} {
        error "view_slack: missing $path"
    }
}

# Load the final layout at one corner
# FLOW_VIEW_DB names the final database in the running timer's own format.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_VIEW_DB)
read_spef [corner_spef $build/final/$top.spef $corner]

# Read the constraints with the tree built
# The parasitics come first, because the port budgets of the project's own
# constraints pick their reference pins from the extracted clock arrivals.
set ::clock_tree_built 1
read_sdc $sdc

# Record the worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
file mkdir [file dirname $report]
set out [open $report w]
puts $out "sdc\tcorner\tsetup_ns\thold_ns"
puts $out [format "%s\t%s\t%.6f\t%.6f" $sdc $corner $setup $hold]
close $out
puts [format "view_slack: %s at %s: setup %.4f ns, hold %.4f ns" $sdc $corner $setup $hold]
