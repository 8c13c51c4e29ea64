# Spare flop stitching

# Sort the placed registers by group
# A spare flop takes the free branch of the group that clocks most of the
# registers within spare_reach of it, straight from that group gate, and joins
# that group's chain behind the nearest of those registers. This runs after
# the timing-driven placement, where the registers stand near their final
# places.
set group_nets {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach {gate group} $group_gates {
        if {[string match u_clock_control.u_group_gate_* $gate] && [string match $gate.* $name]} {
            dict set group_nets $group [[$inst findITerm GCLK] getNet]
        }
    }
}
if {[dict size $group_nets] != 4} {
    error "found [dict size $group_nets] group gates, not 4"
}

set bin [expr {round($spare_reach * $dbu)}]
set register_bins {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
        continue
    }
    set group [net_group [[$inst findITerm CLK] getNet]]
    lassign [location $inst] x y
    dict lappend register_bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $group $inst]
}

# Find the chain successor of a register
# Only a register whose Q reaches exactly one scan input, of a register
# that is no synchronizer stage, can take a spare behind it.
proc chain_successor {inst} {
    global scan_flop
    if {[string match *stage1_q* [plain_name $inst]]} {
        return ""
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set found {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [[$load getMaster] getName] eq $scan_flop} {
            lappend found $iterm
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Clock and stitch each spare flop
set spare_groups {}
foreach spare $spare_flops {
    lassign [location $spare] x y
    set votes {}
    set candidates {}
    for {set reach 1} {$reach <= 4 && [dict size $votes] == 0} {incr reach} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
                if {![dict exists $register_bins $key]} {
                    continue
                }
                foreach register [dict get $register_bins $key] {
                    lassign $register rx ry group inst
                    set distance [expr {hypot($rx - $x, $ry - $y)}]
                    if {$group >= 0 && $distance <= $reach * $bin} {
                        dict incr votes $group
                        lappend candidates [list $distance $group $inst]
                    }
                }
            }
        }
    }
    if {[dict size $votes] == 0} {
        error "no register within [expr {4 * $spare_reach}] um of [plain_name $spare]"
    }
    if {$reach > 2} {
        puts [format "Spare %s finds its registers within %.0f um" [plain_name $spare] [expr {($reach - 1) * $spare_reach}]]
    }
    set group [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set next ""
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance candidate_group inst
        if {$candidate_group == $group} {
            set next [chain_successor $inst]
            if {$next ne ""} {
                break
            }
        }
    }
    if {$next eq ""} {
        error "no register of group $group near [plain_name $spare] can take it into its chain"
    }
    $spare setDoNotTouch 0
    [$spare findITerm CLK] connect [dict get $group_nets $group]
    [$spare findITerm SCD] connect [[$inst findITerm Q] getNet]
    set spare_q [odb::dbNet_create $block "[$spare getName]_scan"]
    [$spare findITerm Q] connect $spare_q
    set next_inst [$next getInst]
    set touch [$next_inst isDoNotTouch]
    $next_inst setDoNotTouch 0
    $next disconnect
    $next connect $spare_q
    $next_inst setDoNotTouch $touch
    $spare setDoNotTouch 1
    dict incr spare_groups $group
}
puts "Stitched [llength $spare_flops] spare flops: [join [lmap {group number} [lsort -stride 2 -integer -index 0 $spare_groups] {format "group %d %d" $group $number}] {, }]"

# Report the chains as stitched
# Each chain is traced from its scan input to its output buffer, so the
# report counts the spare flops too.
set report [open $build/4_place/scan_groups.rpt w]
puts $report "# Scan groups and chains"
set chain_rows {}
set group_counts {}
set spare_counts {}
proc scan_loads {net} {
    global scan_flop
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $scan_flop && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {_(buf|inv)_\d+$} $master]} {
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [scan_loads [$output getNet]]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

for {set chain 0} {$chain < 4 * $chains_per_group} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1 || [llength $members] > 100000} {
            error "chain $chain forks or breaks after [llength $members] registers"
        }
        set inst [lindex $loads 0]
        if {$inst eq "scan_out\[$chain\]"} {
            break
        }
        if {[string match scan_out* $inst]} {
            error "chain $chain ends at $inst"
        }
        lappend members $inst
        if {[string match spare_* [$inst getName]]} {
            dict incr spare_counts $group
        }
        set net [[$inst findITerm Q] getNet]
    }
    dict incr group_counts $group [llength $members]
    lappend chain_rows "$chain\t$group\t[llength $members]\t[plain_name [lindex $members 0]]\t[plain_name [lindex $members end]]"
}
set counts [dict values $group_counts]
set spread [expr {double([tcl::mathfunc::max {*}$counts]) / [tcl::mathfunc::min {*}$counts] - 1}]
puts $report "group\tregisters\tspares"
dict for {group count} $group_counts {
    set spares [expr {[dict exists $spare_counts $group] ? [dict get $spare_counts $group] : 0}]
    puts $report "$group\t$count\t$spares"
    puts [format "Scan group %d: %d registers, %d of them spare" $group $count $spares]
}
puts $report [format "spread\t%.2f %%" [expr {100 * $spread}]]
puts [format "Group spread %.2f %% (limit %.0f %%)" [expr {100 * $spread}] [expr {100 * $group_spread_limit}]]
if {$spread > $group_spread_limit} {
    error "scan groups spread beyond the limit"
}
puts $report "chain\tgroup\tregisters\tfirst\tlast"
puts $report [join $chain_rows \n]
close $report
