# Libraries at both corners

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Load the slow and fast corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Report slack at both corners
proc report_slack {file title} {
    set report [open $file w]
    puts $report "corner\tsetup_wns\tsetup_tns\thold_wns\thold_tns"
    foreach corner {slow fast} {
        set row [list $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" {*}$row]
        puts [format "%s at %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $title {*}$row]
    }
    close $report
}
