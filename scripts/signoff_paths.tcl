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
while {[gets $in line] >= 0} {
    lassign [split $line \t] side signoff_slack end start
    if {[llength [get_ports -quiet $start]]} {
        set from [list -from [get_ports $start]]
    } else {
        set from [list -through [get_pins $start]]
    }
    set paths [find_timing_paths {*}$from -to [get_pins $end] -path_delay $side]

    # Show a path that these constraints leave untimed as such
    set slack untimed
    if {[llength $paths] > 0} {
        set slack [format %.4f [get_property [lindex $paths 0] slack]]
    }
    puts $out [format "%s\t%.4f\t%s\t%s\t%s" $side $signoff_slack $slack $end $start]
    incr count
}
close $in
close $out
puts "Timed $count paths of $::env(PATH_LIST)"
