# Scan definition

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set target $build/views/$top.scan
set chain_report $build/4_place/scan_groups.rpt
set_thread_count $threads

# Read the stitched layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build/final/$top.odb
set block [ord::get_db_block]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Read the chain report of placement
if {![file isfile $chain_report]} {
    error "views_scan: missing chain report $chain_report"
}
set reported {}
set in [open $chain_report]
set in_chains 0
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "chain"} {
        set in_chains 1
    } elseif {$in_chains && [llength $fields] == 5} {
        dict set reported [lindex $fields 0] [lrange $fields 1 end]
    }
}
close $in
set chain_count [expr {4 * $chains_per_group}]
if {[dict size $reported] != $chain_count} {
    error "views_scan: $chain_report lists [dict size $reported] chains, not $chain_count"
}

# Find what a net reaches through buffers and inverters
# Hold repair, rebuffering and port buffering put buffers, delay cells and
# inverter pairs into the chains, so these are passed and their inversions
# counted. Any other cell ends the search. The result holds the scan flops
# whose SCD pin is reached and, under the name port, a reached output port,
# each with 1 where the path inverts.
proc scan_successors {net port} {
    set found {}
    set pending [list $net 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current inverted]
        if {[dict exists $seen [$current getId]]} {
            continue
        }
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} {
                dict set found port $inverted
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$master eq $::scan_flop && $pin eq "SCD"} {
                dict set found $inst $inverted
            } elseif {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] $inverted
                }
            } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet] [expr {!$inverted}]
                }
            }
        }
    }
    return $found
}

# Walk each chain from scan_in to scan_out
set chains {}
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "views_scan: chain $chain: no net on $scan_in"
    }
    set net [$bterm getNet]
    set flops {}
    set inversions {}
    set visited {}
    while 1 {
        set next [scan_successors $net $scan_out]
        set reached_port [dict exists $next port]
        if {$reached_port} {
            set port_inverted [dict get $next port]
            dict unset next port
        }
        if {[dict size $next] == 0} {
            break
        }
        if {[dict size $next] > 1 || $reached_port} {
            error "views_scan: chain $chain forks after [llength $flops] flops"
        }
        lassign $next flop inverted
        if {[dict exists $visited [$flop getId]]} {
            error "views_scan: chain $chain loops back to [plain_name $flop]"
        }
        dict set visited [$flop getId] 1
        lappend flops [plain_name $flop]
        lappend inversions $inverted
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            error "views_scan: chain $chain stops at [plain_name $flop], whose Q is open"
        }
    }
    if {!$reached_port} {
        error "views_scan: chain $chain: the last of [llength $flops] flops reaches neither a scan flop nor $scan_out"
    }

    # Hold the chain to the chain report
    lassign [dict get $reported $chain] group length first last
    set problems {}
    if {$group != $chain / $chains_per_group} {
        lappend problems "group $group in the report, not [expr {$chain / $chains_per_group}]"
    }
    if {[llength $flops] != $length} {
        lappend problems "[llength $flops] flops walked, $length in the report"
    }
    if {[lindex $flops 0] ne $first || [lindex $flops end] ne $last} {
        lappend problems "ends [lindex $flops 0] and [lindex $flops end], report $first and $last"
    }
    if {[llength $problems]} {
        error "views_scan: chain $chain: [join $problems {; }]"
    }
    puts [format "views_scan: chain %2d, group %d: %d flops from %s to %s" $chain $group [llength $flops] $scan_in $scan_out]
    dict set chains $chain [list $group $scan_in $scan_out $flops $inversions $port_inverted]
    incr total [llength $flops]
}

# Write the definition
set out [open $target.new w]
puts $out "# Faujasite-LIC scan definition"
puts $out "#"
puts $out "# Tab-separated records. Lines that begin with # are comments."
puts $out "#   protocol  NAME  VALUE"
puts $out "#   chain     CHAIN  GROUP  SCAN_IN  SCAN_OUT  LENGTH  OUTPUT_INVERTED"
puts $out "#   flop      CHAIN  POSITION  INSTANCE  INPUT_INVERTED"
puts $out "# INPUT_INVERTED is 1 where the path into the flop's SCD pin, from scan_in"
puts $out "# or the Q of the flop before it, inverts. OUTPUT_INVERTED is 1 where the"
puts $out "# path from the last Q to scan_out inverts."
puts $out "# Position 1 is the flop whose SCD pin scan_in drives, and the last"
puts $out "# position drives scan_out. Instance names are those of the routed netlist."
puts $out "#"
puts $out "# The protocol follows doc/specification.rst (\"Clocks, modes and resets\","
puts $out "# \"Scan\") and doc/interface.rst (\"Ports\")."
set protocol {
    test_mode 1
    scan_en_shift 1
    scan_en_capture 0
    rst_n 1
    reg_rst_n 1
    clock clk
    core_period_ns 7.75
    groups 4
    chains_per_group 4
    group_period_ns 31.0
    group_frequency_mhz 32.256
    shift_phase "group g pulses in core cycle g of every four-cycle period"
    scan_en_sampled "at the end of each four-cycle period, after the group 3 pulse"
    closed_period "every group stays still for one whole period after the sampled scan_en falls"
    capture "every group pulses together in core cycle 0 of the following period"
}
foreach {name value} $protocol {
    puts $out "protocol\t$name\t$value"
}
dict for {chain record} $chains {
    lassign $record group scan_in scan_out flops inversions port_inverted
    puts $out "chain\t$chain\t$group\t$scan_in\t$scan_out\t[llength $flops]\t$port_inverted"
}
dict for {chain record} $chains {
    set position 0
    foreach flop [lindex $record 3] inverted [lindex $record 4] {
        puts $out "flop\t$chain\t[incr position]\t$flop\t$inverted"
    }
}
close $out
file rename -force $target.new $target
puts "views_scan: $chain_count chains, $total flops, in $target"
