# Wire parasitics by corner
#
# The slow corner is timed on maximum RC and the fast corner on minimum RC,
# whose capacitance lies 12 % above and below the nominal extraction rules;
# the typical corner is nominal. Placement, the clock tree, global routing and
# the routed ECO repair on estimates and extractions with the maximum rules,
# against which setup binds. Each extraction that the flow reports is written
# once at nominal and read at each corner's capacitance.

# Write a copy of the extraction rules with every capacitance scaled
# Tables hold rows of distance, coupling, fringe and resistance; the
# resistance tables (RESOVER) hold no capacitance and stay as they are.
proc write_scaled_rules {source target factor} {
    set in [open $source]
    set out [open $target.new w]
    set scale 0
    set rows 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set scale [expr {$kind ne "RESOVER"}]
        } elseif {[regexp {^DIST count (\d+)} $line -> count]} {
            set rows $count
        } elseif {$rows > 0} {
            incr rows -1
            if {[llength $line] != 4} {
                error "extraction rules: unexpected table row '$line' in $source"
            }
            if {$scale} {
                lassign $line distance coupling fringe resistance
                set line [format "%s %.6g %.6g %s" $distance \
                    [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
            }
        }
        puts $out $line
    }
    close $in
    close $out
    file rename -force $target.new $target
}

# Write the maximum RC rules into the build and return their path
proc max_rc_rules {} {
    set rules $::build/rules/max_rc.rules
    file mkdir [file dirname $rules]
    write_scaled_rules $::rc_rules $rules [dict get $::rc_capacitance_scale slow]
    return $rules
}

# Copy a SPEF with its capacitance unit scaled to a corner, and return the copy
proc corner_spef {spef corner} {
    set factor [dict get $::rc_capacitance_scale $corner]
    set in [open $spef]
    set unit ""
    for {set n 0} {$n < 40 && [gets $in line] >= 0} {incr n} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
            set unit [list $value $name]
            break
        }
    }
    close $in
    if {$unit eq ""} {
        error "no capacitance unit in $spef"
    }
    lassign $unit value name
    set copy [file rootname $spef]_$corner.spef
    set scaled [format "%.6g" [expr {$value * $factor}]]
    exec sed -e "0,/^\\*C_UNIT .*/s//*C_UNIT $scaled $name/" $spef > $copy
    return $copy
}

# Read one extraction at the slow and fast corners
proc read_corner_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner [corner_spef $spef $corner]
    }
}
