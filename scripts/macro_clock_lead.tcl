# Macro clock lead

proc cannot_run {message} {
    puts "macro_clock_lead: cannot run: $message"
    exit 2
}

if {![info exists ::env(CLOCK_LEAD_DB)] || ![file isfile $::env(CLOCK_LEAD_DB)]} {
    cannot_run "no database with a clock tree (CLOCK_LEAD_DB)"
}
set database $::env(CLOCK_LEAD_DB)

# SRAM input hold at the slow corner needs the macro clocks this much early.
set lead_limit 1.2
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

# Read the database with its clock tree
source flow/load.tcl
puts "macro_clock_lead: reading $database"
read_db $database

# Time with propagated clocks at the slow corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_LEAD_SPEF)] && $::env(CLOCK_LEAD_SPEF) ne ""} {
    puts "macro_clock_lead: parasitics from $::env(CLOCK_LEAD_SPEF)"
    read_spef [corner_spef $::env(CLOCK_LEAD_SPEF) slow]
} else {
    puts "macro_clock_lead: parasitics estimated from placement"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
}

# Collect register clock pins
set block [ord::get_db_block]
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_names [string map {\\ ""} [$inst getName]]
    }
}
set register_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    set owner [get_name [get_cells -of_objects $pin]]
    if {$owner ni $macro_names} {
        lappend register_pins $pin
    }
}
if {[llength $register_pins] == 0} {
    cannot_run "no register clock pins"
}

# Refuse a design without a clock tree
# With an ideal or unbuilt tree a group gate drives thousands of registers on one net.
set largest_fanout 0
foreach net [get_nets -quiet -of_objects $register_pins] {
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$fanout > $largest_fanout} {
        set largest_fanout $fanout
    }
}
if {$largest_fanout > 64} {
    cannot_run "a clock net drives $largest_fanout pins, so the database has no clock tree"
}

# Average the register arrivals
set total 0.0
set count 0
set earliest inf
set latest -inf
foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    set total [expr {$total + $arrival}]
    incr count
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
}
if {$count == 0} {
    cannot_run "no clock arrival at any register"
}
set mean [expr {$total / $count}]
puts [format "macro_clock_lead: %d registers, arrival mean %.3f ns, from %.3f to %.3f ns" $count $mean $earliest $latest]

# Compare every macro clock pin
set report_file [expr {[info exists ::env(CLOCK_LEAD_REPORT)] ? $::env(CLOCK_LEAD_REPORT) : "$build/macro_clock_lead.rpt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "# Macro clock lead at the slow corner"
puts $report [format "register arrival mean %.3f ns (%d registers, %.3f to %.3f ns)" $mean $count $earliest $latest]
puts $report "pin\tarrival\tlead"
set passed 0
set failed 0
set least inf
set least_pin ""
foreach macro [lsort $macro_names] {
    foreach name $macro_clock_pins {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $macro]/$name]
        if {$pin eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts $report "$macro/$name\tnone\t-"
            puts "macro_clock_lead: $macro/$name has no clock arrival"
            incr failed
            continue
        }
        set lead [expr {$mean - $arrival}]
        puts $report [format "%s/%s\t%.3f\t%.3f" $macro $name $arrival $lead]
        if {$lead < $least} {
            set least $lead
            set least_pin $macro/$name
        }
        if {$lead < $lead_limit} {
            incr failed
        } else {
            incr passed
        }
    }
}

# Read the slew at every pin of the clock tree
# The walk goes from the clock pin through buffers, inverters, clock gates and
# muxes to the register and macro clock pins.
set nets [list [[$block findBTerm clk] getNet]]
set visited {}
set tree_pins {}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend tree_pins [$inst getName]/[[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|mux2|lgcp|slgcp)_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
                lappend tree_pins [$inst getName]/[[$output getMTerm] getName]
            }
        }
    }
}
set worst_slew 0.0
set worst_pin ""
foreach name [lsort -unique $tree_pins] {
    with_output_to_variable text [list report_slews -digits 4 [get_pins [string map {[ \\[ ] \\]} $name]]]
    set slew [tcl::mathfunc::max 0.0 {*}[regexp -all -inline {\d+\.\d+} [string range $text [string length $name] end]]]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
    }
}
puts $report [format "clock tree slew at slow: worst %.3f ns at %s over %d pins" $worst_slew $worst_pin [llength [lsort -unique $tree_pins]]]
puts [format "macro_clock_lead: worst clock-tree slew at slow %.3f ns at %s over %d pins" $worst_slew $worst_pin [llength [lsort -unique $tree_pins]]]
close $report
if {$passed + $failed == 0} {
    cannot_run "no macro clock pins"
}
puts [format "macro_clock_lead: least lead %.3f ns at %s, limit %.1f ns, see %s" $least $least_pin $lead_limit $report_file]
puts "pins: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
puts "macro_clock_lead: PASS"
