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

# Write the slack of the clock gate enables
# An enable must reach its gate ahead of the gate's clock, which the tree puts
# ahead of the gate's registers.
set enable_pins [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == input"]
set enable_pins [lsearch -all -inline -glob [lmap pin $enable_pins {get_full_name $pin}] */GATE]
set slacks {}
foreach side {max min} {
    set worst ""
    foreach path [find_timing_paths -to [get_pins $enable_pins] -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no timed path ends at a clock gate enable in $mode at $corner"
    }
    lappend slacks $worst
}
set report [open $build/final/timing/${mode}_${corner}_enables.rpt w]
puts $report [format "%s\t%s\t%d\t%.3f\t%.3f" $mode $corner [llength $enable_pins] {*}$slacks]
close $report
