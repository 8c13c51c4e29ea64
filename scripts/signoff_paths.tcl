# Flow timing of sign-off's worst paths

source flow/settings.tcl
if {$::env(PATH_LIBS) eq "signoff"} {
    source flow/signoff_libs.tcl
}
set corner $::env(FLOW_CORNER)
set_thread_count $threads

# Load one corner, as sign-off does
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $::env(PATH_DB)

# Read the parasitics, already scaled to the corner, ahead of the constraints
read_spef $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

# Time each path between the same start and end
# Lines of the list: side, sign-off slack, end pin, start pin or port.
set in [open $::env(PATH_LIST)]
set out [open $::env(PATH_OUT) w]
set count 0
# Worst starts searched into an end whose start is a register pin
set start_count 200
while {[gets $in line] >= 0} {
    lassign [split $line \t] side signoff_slack end start
    # A start port is searched with -from. A start pin is matched by its
    # instance among the worst paths into the end, one path a startpoint:
    # with case analysis on the test controls, a search -through a register
    # pin did not end in the open timer.
    set slack untimed
    if {[llength [get_ports -quiet $start]]} {
        set paths [find_timing_paths -from [get_ports $start] -to [get_pins $end] -path_delay $side]
        if {[llength $paths] > 0} {
            set slack [format %.4f [get_property [lindex $paths 0] slack]]
        }
    } else {
        set start_inst [string map {\\ {}} [file dirname $start]]
        set paths [find_timing_paths -to [get_pins $end] -path_delay $side \
            -group_path_count $start_count -endpoint_path_count $start_count -unique_paths_to_endpoint]
        foreach path $paths {
            set point [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
            if {[file dirname $point] eq $start_inst} {
                set slack [format %.4f [get_property $path slack]]
                break
            }
        }
        if {$slack eq "untimed" && [llength $paths] >= $start_count} {
            error "signoff_paths: $start is not among the $start_count worst starts into $end"
        }
    }
    puts $out [format "%s\t%.4f\t%s\t%s\t%s" $side $signoff_slack $slack $end $start]
    incr count
}
close $in
close $out
puts "Timed $count paths of $::env(PATH_LIST)"
