# Clock tree synthesis

source flow/corners.tcl
read_db $build/4_place/$top.odb
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file [max_rc_rules]
source_hooks
set_repair_area_weight $area_per_period
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Take the macro clock pins off the root
# The macros get a short branch of their own after the register tree is built, so
# that their clock leads the registers that drive their inputs (SRAM input hold).
set root_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}
puts "Took [llength $macro_pins] macro clock pins off the root"

# Build the register tree
# Leaves are kept small and aimed under the clock-pin slew limit, so that no
# leaf wire has to run round a macro to reach its register. A clock gate whose
# registers spread beyond a leaf cluster is copied, so that each copy sits
# beside its own registers.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_sink_slew $clock_pin_slew_limit -max_skew $cts_max_skew -clone_clock_gates
report_cts -out_file $build/5_cts/cts.rpt

# Hang the macros back on the root
set root_net [[$block findBTerm clk] getNet]
foreach iterm $macro_pins {
    $iterm connect $root_net
}

# Group the macro pins by macro and by row
# A macro row shares one pin edge, so its clock pins share one y.
set macro_groups {}
foreach iterm $macro_pins {
    dict lappend macro_groups [[$iterm getInst] getName] $iterm
}
set row_groups {}
dict for {name iterms} $macro_groups {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $iterms {
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [llength $iterms]}]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [llength $iterms]}]
    }
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2.0} {
        set buffer_y [expr {[microns [$box yMax]] + $macro_halo + $macro_branch_offset}]
    } else {
        set buffer_y [expr {[microns [$box yMin]] - $macro_halo - $macro_branch_offset}]
    }
    dict lappend row_groups [expr {round([microns $pin_y])}] [list $name [microns $pin_x] $buffer_y]
}

# Build the macro branch
# One buffer at the pins of each macro, one for each row in the middle of its
# macros, and one at the clock pin that drives the rows.
set row_buffers {}
dict for {row members} $row_groups {
    set leaf_inputs {}
    set row_x 0.0
    foreach member $members {
        lassign $member name x y
        set loads [lmap iterm [dict get $macro_groups $name] {sta_pin $iterm}]
        set leaf [insert_buffer -buffer_cell $macro_branch_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name macro_clock_leaf -net_name macro_clock_leaf]
        lappend leaf_inputs [get_pins [get_full_name $leaf]/A]
        set row_x [expr {$row_x + $x / [llength $members]}]
    }
    set row_buffer [insert_buffer -buffer_cell $macro_branch_buffer -load_pins $leaf_inputs -location [list $row_x $y] \
        -buffer_name macro_clock_row -net_name macro_clock_row]
    lappend row_buffers [get_pins [get_full_name $row_buffer]/A]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [expr {[microns [[$block getCoreArea] yMin]] + $macro_branch_offset}]
set macro_root [insert_buffer -buffer_cell $macro_branch_buffer -load_pins $row_buffers -location [list $root_x $root_y] \
    -buffer_name macro_clock_root -net_name macro_clock_root]

# Buffer the long runs of the macro branch
# Unbuffered, the run from the root buffer to a far macro row read 0.5 ns of
# slew at the row buffer's input at slow. Repeaters stand on the straight line
# from each row buffer to the root, one every macro_branch_wire_length microns.
set block [ord::get_db_block]
foreach row_pin $row_buffers {
    set row_name [string range [get_full_name $row_pin] 0 end-2]
    set row_box [[$block findInst $row_name] getBBox]
    set row_x [microns [$row_box xMin]]
    set row_y [microns [$row_box yMin]]
    set distance [expr {abs($row_x - $root_x) + abs($row_y - $root_y)}]
    set load $row_pin
    for {set step 1} {$step * $macro_branch_wire_length < $distance} {incr step} {
        set share [expr {$step * $macro_branch_wire_length / $distance}]
        set location [list [expr {$row_x + ($root_x - $row_x) * $share}] [expr {$row_y + ($root_y - $row_y) * $share}]]
        set repeater [insert_buffer -buffer_cell $macro_branch_buffer -load_pins [list $load] -location $location \
            -buffer_name macro_clock_repeater -net_name macro_clock_repeater]
        set load [get_pins [get_full_name $repeater]/A]
    }
}
repair_clock_nets
detailed_placement

# Time with the tree
# Port budgets count from the mean register clock, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Measure clock arrivals
# Arrivals are taken midway between early and late, as the port budgets take them.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] ni [list $line_buffer_macro $table_macro]} {
        lappend register_pins $pin
    }
}

proc macro_lead {corner} {
    global register_pins macro_pins
    set arrivals [lmap pin $register_pins {clock_arrival $pin $corner}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set macro_last [tcl::mathfunc::max {*}[lmap iterm $macro_pins {clock_arrival [sta_pin $iterm] $corner}]]
    return [expr {$mean - $macro_last}]
}

# Delay the register tree
# Where the lead falls short, buffers at the clock pin delay the whole register tree.
# The margin covers the change from estimated to extracted wires.
proc register_root_pins {} {
    set macro_input [get_full_name $::macro_root]/A
    set pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $macro_input]]] {
        if {[get_property $pin direction] eq "input" && [get_full_name $pin] ne $macro_input} {
            lappend pins $pin
        }
    }
    return $pins
}

set register_root [lindex [register_root_pins] 0]
set lead [macro_lead slow]
set root_arrival [clock_arrival $register_root slow]
set aim [expr {$macro_clock_lead + $macro_clock_margin}]
puts [format "Macro clock lead at slow %.3f ns before delay, aim %.3f ns" $lead $aim]
for {set count 0} {$lead < $aim} {incr count} {
    if {$count == $register_delay_limit} {
        error "the register tree needs more than $register_delay_limit delay buffers"
    }
    insert_buffer -buffer_cell $register_delay_buffer -load_pins [register_root_pins] -location [list $root_x $root_y] \
        -buffer_name register_clock_delay -net_name register_clock_delay
    estimate_parasitics -placement
    set arrival [clock_arrival $register_root slow]
    set lead [expr {$lead + $arrival - $root_arrival}]
    set root_arrival $arrival
}
puts [format "Delayed the register tree by %d buffers, lead %.3f ns" $count $lead]
detailed_placement
estimate_parasitics -placement

# Rebuild the reset and scan enable trees
# Setup repair at placement strung these trees into chains of 40 buffers, which
# the port budgets of the reset pins no longer allow once they follow the clock
# tree. Their buffers are removed and the nets buffered again as trees.
proc tree_buffers {pin_names} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        foreach pin_name $pin_names {
            set iterm [$inst findITerm $pin_name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set visited {}
    set buffers {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            # Keep the buffer at a port, which sign-off requires
            set input_net [[$inst findITerm A] getNet]
            if {[llength [$input_net getBTerms]] > 0} {
                continue
            }
            lappend buffers [$inst getName]
            lappend nets $input_net
        }
    }
    return $buffers
}

set tree_buffers [tree_buffers {RESET_B SCE}]
puts "Rebuilding reset and scan enable trees of [llength $tree_buffers] buffers"
# An empty list would strip every buffer of the design, the clock tree too.
if {[llength $tree_buffers]} {
    remove_buffers {*}$tree_buffers
}
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Keep the database for a look before the checks below
write_db $build/5_cts/unchecked.odb

# Collect the clock-tree pins
# Walk from the clock pin through buffers, inverters, clock gates and muxes to
# the register and macro clock pins.
proc clock_tree_pins {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm clk] getNet]]
    set visited {}
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            lappend pins $name
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|mux2|lgcp|slgcp)_} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

# Find the worst slew at one corner, at the register clock pins and at all pins
proc worst_slews {tree_pins register_pins corner} {
    set registers {}
    foreach pin $register_pins {
        dict set registers [get_full_name $pin] 1
    }
    lassign {0.0 "" 0.0 ""} register_slew register_pin tree_slew tree_pin
    foreach name $tree_pins {
        with_output_to_variable text [list report_slews -scenes $corner -digits 4 [get_pins [string map {[ \\[ ] \\]} $name]]]
        set slew [tcl::mathfunc::max 0.0 {*}[regexp -all -inline {\d+\.\d+} [string range $text [string length $name] end]]]
        if {$slew > $tree_slew} {
            set tree_slew $slew
            set tree_pin $name
        }
        if {$slew > $register_slew && [dict exists $registers $name]} {
            set register_slew $slew
            set register_pin $name
        }
    }
    return [list $register_slew $register_pin $tree_slew $tree_pin]
}

# Find each register's group and branch
# A register clock is traced back through buffers, inverters and clock gates to
# its group gate. It is gated when a functional or BIST collar gate lies on the way.
proc clock_source {net} {
    global clock_sources group_gate_of
    set key [$net getName]
    if {[dict exists $clock_sources $key]} {
        return [dict get $clock_sources $key]
    }
    set result {-1 0 ""}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ ""} [$inst getName]]
        set master [[$inst getMaster] getName]
        dict for {gate group} $group_gate_of {
            if {[string match $gate.* $name]} {
                set result [list $group 0 ""]
            }
        }
        if {[lindex $result 0] >= 0} {
            break
        }
        if {$master eq "sg13g2_slgcp_1"} {
            set result [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] 1 [$inst getName]]
        } elseif {[regexp {_(buf|inv)_\d+$} $master]} {
            set result [clock_source [[$inst findITerm A] getNet]]
        }
    }
    dict set clock_sources $key $result
    return $result
}

set clock_sources {}
set group_gate_of {}
foreach {gate group} $group_gates {
    dict set group_gate_of $gate $group
}
set register_branches {}
set orphans {}
foreach pin $register_pins {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    set branch [clock_source [$iterm getNet]]
    if {[lindex $branch 0] < 0 && ![string match u_clock_control.* [get_full_name $pin]]} {
        lappend orphans [get_full_name $pin]
    }
    lappend register_branches $branch
}
if {[llength $orphans]} {
    error "[llength $orphans] register clocks reach no group gate, such as [lrange $orphans 0 4]"
}

# Report the clock arrivals
set clock_report [open $build/5_cts/clock.rpt w]
puts $clock_report "corner\tregister_first\tregister_mean\tregister_last\tmacro_first\tmacro_last\tmacro_lead"
foreach corner {slow fast} {
    set arrivals($corner) [lmap pin $register_pins {clock_arrival $pin $corner}]
    set arrivals_of_corner $arrivals($corner)
    set mean [expr {[tcl::mathop::+ {*}$arrivals_of_corner] / [llength $arrivals_of_corner]}]
    set macro_arrivals [lmap iterm $macro_pins {clock_arrival [sta_pin $iterm] $corner}]
    set macro_last [tcl::mathfunc::max {*}$macro_arrivals]
    set final_lead($corner) [expr {$mean - $macro_last}]
    set row [list $corner [tcl::mathfunc::min {*}$arrivals_of_corner] $mean [tcl::mathfunc::max {*}$arrivals_of_corner] \
        [tcl::mathfunc::min {*}$macro_arrivals] $macro_last $final_lead($corner)]
    puts $clock_report [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" {*}$row]
    puts [format "Clock at %s: registers %.3f to %.3f ns (mean %.3f), macros %.3f to %.3f ns, lead %.3f ns" \
        $corner [lindex $row 1] [lindex $row 3] [lindex $row 2] {*}[lrange $row 4 6]]
}

# Report the delay from each gate to its registers
# Synthesis keeps a mux for any enable that would miss the gate's clock by
# this delay, through its clock gating setup check.
set gate_registers {}
foreach branch $register_branches arrival $arrivals(slow) {
    set gate [lindex $branch 2]
    if {$gate ne ""} {
        dict lappend gate_registers $gate $arrival
    }
}
set gate_delays {}
dict for {gate values} $gate_registers {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend gate_delays [expr {$mean - [clock_arrival [get_pins $gate/CLK] slow]}]
}
set gate_delays [lsort -real $gate_delays]
set gate_delay_mean [expr {[tcl::mathop::+ {*}$gate_delays] / [llength $gate_delays]}]
puts $clock_report [format "\ngate to register delay at slow: mean %.3f ns, median %.3f ns, largest %.3f ns over %d gates" \
    $gate_delay_mean [lindex $gate_delays [expr {[llength $gate_delays] / 2}]] [lindex $gate_delays end] [llength $gate_delays]]
puts [format "Gate to register delay at slow: mean %.3f ns, largest %.3f ns over %d gates" \
    $gate_delay_mean [lindex $gate_delays end] [llength $gate_delays]]

# Report gated against free branches by group
# The skew between the branches is the larger of the latest gated arrival less
# the earliest free one and the latest free arrival less the earliest gated one.
puts $clock_report "\ncorner\tgroup\tbranch\tregisters\tfirst\tmean\tlast"
set worst_branch_skew 0.0
set worst_branch_group ""
foreach corner {slow fast} {
    set groups_seen {}
    foreach branch $register_branches arrival $arrivals($corner) {
        lassign $branch group gated
        if {$group < 0} {
            continue
        }
        dict lappend groups_seen $group,$gated $arrival
    }
    foreach group [lsort -integer -unique [lmap key [dict keys $groups_seen] {lindex [split $key ,] 0}]] {
        foreach gated {0 1} branch_name {free gated} {
            if {![dict exists $groups_seen $group,$gated]} {
                set stats($gated) {}
                continue
            }
            set values [dict get $groups_seen $group,$gated]
            set stats($gated) [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
                [tcl::mathfunc::max {*}$values]]
            puts $clock_report [format "%s\t%d\t%s\t%d\t%.3f\t%.3f\t%.3f" $corner $group $branch_name [llength $values] {*}$stats($gated)]
        }
        if {[llength $stats(0)] && [llength $stats(1)]} {
            set skew [tcl::mathfunc::max [expr {[lindex $stats(1) 2] - [lindex $stats(0) 0]}] \
                [expr {[lindex $stats(0) 2] - [lindex $stats(1) 0]}]]
            puts $clock_report [format "%s\t%d\tskew\t-\t-\t%.3f\t-" $corner $group $skew]
            puts [format "Group %d at %s: gated against free skew %.3f ns, mean gated %.3f ns, mean free %.3f ns" \
                $group $corner $skew [lindex $stats(1) 1] [lindex $stats(0) 1]]
            if {$skew > $worst_branch_skew} {
                set worst_branch_skew $skew
                set worst_branch_group "group $group at $corner"
            }
        }
    }
}
set scan_enable_loads [llength [get_pins -quiet */SCE]]
set scan_enable_buffers [llength [tree_buffers SCE]]
puts $clock_report "\nscan enable tree: $scan_enable_buffers buffers, $scan_enable_loads loads"
puts "Scan enable tree: $scan_enable_buffers buffers, $scan_enable_loads loads"

# Report the clock slews
# The flow times one SDC (constraints/flow.sdc) for all modes, and loads the
# slow and fast corners only.
set tree_pins [clock_tree_pins]
puts $clock_report "\nmode\tcorner\tregister_pin_slew\tregister_pin\ttree_pin_slew\ttree_pin"
foreach corner {slow fast} {
    lassign [worst_slews $tree_pins $register_pins $corner] register_slew($corner) register_pin tree_slew tree_pin
    puts $clock_report [format "flow.sdc\t%s\t%.3f\t%s\t%.3f\t%s" $corner $register_slew($corner) $register_pin $tree_slew $tree_pin]
    puts [format "Clock slew at %s: %.3f ns at register pin %s, %.3f ns at tree pin %s (%d register pins, %d tree pins)" \
        $corner $register_slew($corner) $register_pin $tree_slew $tree_pin [llength $register_pins] [llength $tree_pins]]
}
close $clock_report

# Report slack
report_slack $build/5_cts/timing.rpt "Clock tree"
report_checks -path_delay max -scene slow -group_path_count 5 > $build/5_cts/setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 > $build/5_cts/hold.rpt

# Check the macro clock lead
if {$final_lead(slow) < $macro_clock_lead} {
    error [format "the macro clock leads the registers by %.3f ns at slow, under %.2f ns" $final_lead(slow) $macro_clock_lead]
}

# Check the skew between gated and free branches
if {$worst_branch_skew > $gated_skew_limit} {
    error [format "gated and free branches of %s are %.3f ns apart, over %.2f ns" $worst_branch_group $worst_branch_skew $gated_skew_limit]
}

# Check the clock-pin slew
if {$register_slew(slow) > $clock_pin_slew_limit} {
    error [format "a register clock pin reads %.3f ns of slew at slow, over %.2f ns" $register_slew(slow) $clock_pin_slew_limit]
}

# Save
write_db $build/5_cts/$top.odb
