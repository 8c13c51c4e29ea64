# Modes and corners of the ECO

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Read the libraries of both corners
# Each scene names its own libraries, so no corners are defined.
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}

# Name a scene for each mode at each corner
set eco_modes {func shift capture}
set eco_corners {slow fast}
set eco_scenes {}
foreach mode $eco_modes {
    foreach corner $eco_corners {
        lappend eco_scenes ${mode}_$corner
    }
}

# Scenes at one corner
proc corner_scenes {corner} {
    lsearch -all -inline -glob $::eco_scenes *_$corner
}

# Count the commands of an SDC file by name
proc count_sdc_commands {file} {
    set in [open $file]
    set counts {}
    set command ""
    while {[gets $in line] >= 0} {
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1] " "
            continue
        }
        append command $line
        if {[regexp {^\s*([^#\s]\S*)} $command -> name]} {
            dict incr counts $name
        }
        set command ""
    }
    close $in
    return $counts
}

# Read the resolved constraints of every scene
# Each scene is timed in a mode of its own, resolved by the open timer for
# that mode at that corner. The tool only warns where a command names an
# object that it cannot find, so each mode is written back and its commands
# are counted against the file's, and the script stops on any difference.
proc read_scene_modes {sdc_dir} {
    foreach scene $::eco_scenes {
        set corner [lindex [split $scene _] end]
        read_sdc -mode $scene $sdc_dir/$scene.sdc
        write_sdc -mode $scene -digits 6 $sdc_dir/$scene.read.sdc
        set given [count_sdc_commands $sdc_dir/$scene.sdc]
        set taken [count_sdc_commands $sdc_dir/$scene.read.sdc]
        set missing {}
        dict for {name count} $given {
            set read [expr {[dict exists $taken $name] ? [dict get $taken $name] : 0}]
            if {$read != $count} {
                lappend missing "$name $read of $count"
            }
        }
        if {[llength $missing]} {
            error "eco: constraints of $scene not read whole: [join $missing {, }]"
        }
        puts "eco: $scene reads [tcl::mathop::+ {*}[dict values $given]] commands of $sdc_dir/$scene.sdc"
        define_scene $scene -mode $scene -liberty [set ::${corner}_libs]
    }
}

# Read one extraction into every scene at its corner's capacitance
proc read_scene_spef {spef} {
    foreach corner $::eco_corners {
        set copy [corner_spef $spef $corner]
        foreach scene [corner_scenes $corner] {
            read_spef -corner $scene $copy
        }
    }
}

# Worst and total setup and hold slack of every scene
proc scene_slacks {} {
    set slacks {}
    foreach scene $::eco_scenes {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    return $slacks
}

# Report slack at each corner and in each mode
# The corner rows give the worst of the modes, and each mode follows at its
# corner (func/slow).
proc report_slack {file title} {
    set slacks [scene_slacks]
    set report [open $file w]
    puts $report "corner\tsetup_wns\tsetup_tns\thold_wns\thold_tns"
    foreach corner $::eco_corners {
        set rows [lmap scene [corner_scenes $corner] {dict get $slacks $scene}]
        set worst {}
        foreach column {0 1 2 3} {
            lappend worst [tcl::mathfunc::min {*}[lmap row $rows {lindex $row $column}]]
        }
        puts $report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $corner {*}$worst]
    }
    foreach corner $::eco_corners {
        foreach scene [corner_scenes $corner] {
            set mode [lindex [split $scene _] 0]
            set row [dict get $slacks $scene]
            puts $report [format "%s/%s\t%.3f\t%.3f\t%.3f\t%.3f" $mode $corner {*}$row]
            puts [format "%s, %s at %s: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $title $mode $corner {*}$row]
        }
    }
    close $report
}
