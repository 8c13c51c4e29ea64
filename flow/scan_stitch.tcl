# Scan stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Trace each register clock to its group gate
# Buffers, inverters and functional clock gates are passed through; the first gate
# named in the settings decides the group.
set gate_groups {}
foreach {gate group} $group_gates {
    dict set gate_groups $gate $group
}
set net_groups {}
proc net_group {net} {
    global net_groups gate_groups
    set key [$net getName]
    if {[dict exists $net_groups $key]} {
        return [dict get $net_groups $key]
    }
    set group -1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set name [plain_name $inst]
        dict for {gate gate_group} $gate_groups {
            if {[string match $gate.* $name]} {
                set group $gate_group
            }
        }
        if {$group < 0} {
            set master [[$inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                set input [$inst findITerm CLK]
            } elseif {[regexp {_(buf|inv)_\d+$} $master]} {
                set input [$inst findITerm A]
            } else {
                set input ""
            }
            if {$input ne "" && [$input getNet] ne "NULL"} {
                set group [net_group [$input getNet]]
            }
        }
    }
    dict set net_groups $key $group
    return $group
}

set scan_master_name $scan_flop
set groups {}
set orphans {}
set partners {}
set followers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master_name || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set group [net_group $clock_net]
    if {$group < 0} {
        lappend orphans [plain_name $inst]
        continue
    }
    dict lappend groups $group $inst
}
if {[llength $orphans] > 0} {
    error "[llength $orphans] scan registers reach no group gate, such as [lindex $orphans 0]"
}

# Pair synchronizer stages
# A chain must never end on a first stage, so each first stage is stitched
# straight into its own second stage.
dict for {group members} $groups {
    foreach inst $members {
        if {![string match *stage1_q* [plain_name $inst]]} {
            continue
        }
        set q_net [[$inst findITerm Q] getNet]
        foreach load [$q_net getITerms] {
            set other [$load getInst]
            if {[string match *stage2_q* [plain_name $other]] && [[$load getMTerm] getName] eq "D"} {
                dict set partners [$inst getName] $other
                dict set followers [$other getName] 1
            }
        }
        if {![dict exists $partners [$inst getName]]} {
            error "synchronizer stage [plain_name $inst] has no second stage"
        }
    }
}

# Report group sizes
set counts {}
dict for {group members} [lsort -stride 2 -integer -index 0 $groups] {
    lappend counts [llength $members]
}
set largest [tcl::mathfunc::max {*}$counts]
set smallest [tcl::mathfunc::min {*}$counts]
set spread [expr {double($largest) / $smallest - 1}]
set report [open $build/4_place/scan_groups.rpt w]
puts $report "# Scan groups and chains"
puts $report "group\tregisters"
dict for {group members} [lsort -stride 2 -integer -index 0 $groups] {
    puts $report "$group\t[llength $members]"
    puts [format "Scan group %d: %d registers" $group [llength $members]]
}
puts $report [format "spread\t%.2f %%" [expr {100 * $spread}]]
puts [format "Group spread %.2f %% (limit %.0f %%)" [expr {100 * $spread}] [expr {100 * $group_spread_limit}]]

# Order each group into chains
# The registers behind one functional clock gate form one unit at their mean
# location and stay together in the chain, so that a shift hop crosses between a
# gated and a free branch only at the ends of a unit. A group is cut into
# vertical slabs of equal register count, one chain each, and each slab is
# walked in horizontal bands from south to north, turning at every band.
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc functional_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

puts $report "chain\tgroup\tregisters\tfirst\tlast"
set gated_units 0
dict for {group members} [lsort -stride 2 -integer -index 0 $groups] {
    set gate_members {}
    set units {}
    foreach inst $members {
        if {[dict exists $followers [$inst getName]]} {
            continue
        }
        set gate [functional_gate $inst]
        if {$gate ne ""} {
            dict lappend gate_members $gate $inst
            continue
        }
        lassign [location $inst] x y
        lappend units [list $x $y [list $inst]]
    }
    dict for {gate insts} $gate_members {
        set sum_x 0
        set sum_y 0
        set sorted {}
        foreach inst $insts {
            lassign [location $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend sorted [list $x $inst]
        }
        set count [llength $insts]
        lappend units [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 1}]]
        incr gated_units
    }
    set units [lsort -integer -index 0 $units]
    set register_count 0
    foreach unit $units {
        incr register_count [llength [lindex $unit 2]]
    }
    set band [expr {round($scan_stitch_band * $dbu)}]
    set unit_index 0
    set taken 0
    for {set index 0} {$index < $chains_per_group} {incr index} {
        set target [expr {($index + 1) * $register_count / $chains_per_group}]
        set slab {}
        while {$unit_index < [llength $units] && ($taken < $target || $index == $chains_per_group - 1)} {
            lassign [lindex $units $unit_index] x y insts
            set row [expr {$y / $band}]
            set key [expr {$row % 2 == 0 ? $x : -$x}]
            lappend slab [list $row $key $insts]
            incr taken [llength $insts]
            incr unit_index
        }
        set slab [lsort -integer -index 1 $slab]
        set slab [lsort -integer -index 0 $slab]

        # Keep register-port flops off the head of the chain
        # In func the scan input into a register-port flop crosses into reg_clk
        # and is bounded to one core period without clock latency, which after
        # the input budget leaves it about 0.3 ns, less than its hold buffers
        # take. The chain then starts at the other unit nearest its scan input.
        set chain_index [expr {$group * $chains_per_group + $index}]
        if {[string match u_register_port.* [plain_name [lindex $slab 0 2 0]]]} {
            set pin [[$block findBTerm "scan_in\[$chain_index\]"] getBBox]
            set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set head ""
            set head_distance ""
            foreach unit $slab position [lsearch -all $slab *] {
                set inst [lindex $unit 2 0]
                if {[string match u_register_port.* [plain_name $inst]]} {
                    continue
                }
                lassign [location $inst] x y
                set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
                if {$head eq "" || $distance < $head_distance} {
                    set head $position
                    set head_distance $distance
                }
            }
            if {$head eq ""} {
                error "chain $chain_index holds only register-port flops"
            }
            set slab [linsert [lreplace $slab $head $head] 0 [lindex $slab $head]]
            puts "Chain $chain_index starts at [plain_name [lindex $slab 0 2 0]] rather than a register-port flop"
        }
        set chain {}
        foreach unit $slab {
            foreach inst [lindex $unit 2] {
                lappend chain $inst
                if {[dict exists $partners [$inst getName]]} {
                    lappend chain [dict get $partners [$inst getName]]
                }
            }
        }

        # Stitch scan_in through the chain to scan_out
        set chain_index [expr {$group * $chains_per_group + $index}]
        set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set q [$inst findITerm Q]
            set previous [$q getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain_index}_[llength $chain]_[$inst getId]"]
                $q connect $previous
            }
        }
        set out_net [[$block findBTerm "scan_out\[$chain_index\]"] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain_index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        lassign [location [lindex $chain end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts $report "$chain_index\t$group\t[llength $chain]\t[plain_name [lindex $chain 0]]\t[plain_name [lindex $chain end]]"
    }
}
close $report
puts "Stitched [expr {[dict size $groups] * $chains_per_group}] chains, keeping the registers of each of $gated_units clock gates together"
