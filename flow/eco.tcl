# Timing ECO on the routed layout
#
# The routed repair (a hook of the tool, named in FLOW_HOOKS) extracts the
# routed wires with the maximum RC rules, repairs setup, hold, slew and
# capacitance on them in every scene at once, routes the changes in detail
# and extracts again. Fill comes out before and goes back after.

source flow/eco_scenes.tcl
read_db $build/6_route/$top.odb
read_scene_modes $build/8_eco/sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file $rc_rules
source_hooks
set_repair_area_weight $area_per_period
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the layout's extraction by the open timer
# Sign-off extracts with the open timer, and the layout tool's own extraction
# reads long wires differently (0.09 ns on the worst path of route-10), so the
# ECO judges on the open extraction. The layout goes over as DEF.
proc read_open_extraction {name} {
    write_def $::build/8_eco/$name.def
    set ::env(OPEN_DEF) $::build/8_eco/$name.def
    set ::env(OPEN_SPEF) $::build/8_eco/$name.spef
    exec {*}$::env(FLOW_OPEN_TIMER) flow/open_spef.tcl > $::build/8_eco/$name.extract.log 2>@1
    read_scene_spef $::build/8_eco/$name.spef
}

# Time every scene on the open extraction of the routed layout
read_scene_spef $build/8_eco/routed.spef
report_slack $build/8_eco/before.rpt "Before the ECO"

# Find how much the repair's own reading of the worst ends lies above the open one
# Each end of the worst paths of each mode at slow is timed on both
# extractions, and the largest difference is added to the repair's setup margin.
proc extraction_offset {own_spef count} {
    set ends {}
    foreach scene [corner_scenes slow] {
        foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -scenes $scene] {
            lappend ends [list $scene [get_property $path endpoint] [get_property $path slack]]
        }
    }
    read_scene_spef $own_spef
    set offset 0.0
    foreach end $ends {
        lassign $end scene pin open_slack
        set own_slack [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes $scene] 0] slack]
        set offset [expr {max($offset, $own_slack - $open_slack)}]
    }
    return $offset
}

# Worst setup and hold slack over all scenes
proc worst_scene_slack {slacks column} {
    tcl::mathfunc::min {*}[lmap row [dict values $slacks] {lindex $row $column}]
}

# Repair and route until the open extraction meets the margin
# The repair extracts on its own, so each round sets its margin from the
# difference between the two readings on the worst ends of the round before.
# A round is kept only if no scene gets worse on the open extraction, and is
# otherwise undone with its wires. The repair ends there, since the same round
# would come again.
#
# A scene gets worse where its worst setup or worst hold slack falls more than
# eco_round_tolerance below the lower of its last kept value and the margin that
# the repair aims at. Slack above the margin may be spent: hold buffers for the
# fast corner take setup slack at fast, where every mode has over 1.6 ns, and
# a plain comparison undid the first round on the routed layout of release
# 2.0 for that alone.
set eco_round_tolerance 0.001
remove_fillers
set own_spef $build/6_route/$top.spef
set open_spef $build/8_eco/routed.spef
set kept [scene_slacks]
for {set round 1} {1} {incr round} {
    set open_setup [worst_scene_slack $kept 0]
    set open_hold [worst_scene_slack $kept 2]
    if {$round > 1 && $open_setup >= $eco_setup_margin && $open_hold >= 0} {
        break
    }
    if {$round > 2 && $open_setup <= $last_setup + 0.001 && $open_hold >= 0} {
        puts [format "ECO: round %d gained nothing on the open extraction (%.3f ns setup)" [expr {$round - 1}] $open_setup]
        break
    }
    set last_setup $open_setup
    if {$round > $eco_rounds} {
        puts [format "ECO: open extraction at %.3f ns setup and %.3f ns hold after %d rounds" $open_setup $open_hold $eco_rounds]
        break
    }
    set offset [extraction_offset $own_spef $timing_path_count]
    set margin [expr {$eco_setup_margin + $offset}]
    puts [format "ECO round %d: open setup %.3f ns, hold %.3f ns; own reading %.3f ns above it, repair margin %.3f ns" \
        $round $open_setup $open_hold $offset $margin]
    begin_repair_round
    repair_routed_layout [max_rc_rules] $margin $hold_margin $eco_slew_margin $min_routing_layer $max_routing_layer
    extract_parasitics -ext_model_file $rc_rules
    write_spef $build/8_eco/own_$round.spef
    read_open_extraction round_$round

    # Compare every scene with the last kept round
    set slacks [scene_slacks]
    set worse {}
    dict for {scene row} $slacks {
        lassign [dict get $kept $scene] setup_before - hold_before -
        lassign $row setup_after - hold_after -
        puts [format "ECO round %d, %s: setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
            $round $scene $setup_before $setup_after $hold_before $hold_after]
        set setup_floor [expr {min($setup_before, $eco_setup_margin) - $eco_round_tolerance}]
        set hold_floor [expr {min($hold_before, $hold_margin) - $eco_round_tolerance}]
        if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
            lappend worse $scene
        }
    }
    if {[llength $worse] > 0} {
        end_repair_round undo
        read_scene_spef $open_spef
        puts "ECO round $round undone: worse in [join $worse {, }]"
        break
    }
    end_repair_round keep
    puts "ECO round $round kept"
    set kept $slacks
    set own_spef $build/8_eco/own_$round.spef
    set open_spef $build/8_eco/round_$round.spef
}

# Buffer clock pins at the end of long leaf wires
# A register whose clock pin the repair left far from its leaf buffer gets a
# buffer of its own beside it, on the same leaf net. Spare flops are
# dont_touch and keep their connections.
set slow_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
    if {[[$block findInst [get_full_name [$pin instance]]] isDoNotTouch]} {
        continue
    }
    if {[get_property $pin slew_max] > $clock_pin_slew_limit} {
        lappend slow_pins $pin
    }
}
puts "ECO: [llength $slow_pins] clock pins over $clock_pin_slew_limit ns of slew"
if {[llength $slow_pins] > 0} {
    global_route -start_incremental
    set index 0
    foreach pin $slow_pins {
        set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
        set leaf [$iterm getNet]
        set origin [[$iterm getInst] getLocation]
        set x [expr {[lindex $origin 0] / double($dbu)}]
        set y [expr {[lindex $origin 1] / double($dbu)}]
        puts [format "ECO: clock pin %s at slew %.3f ns gets a buffer" [get_full_name $pin] [get_property $pin slew_max]]
        insert_buffer -buffer_cell $clock_pin_buffer -load_pins [list [get_full_name $pin]] \
            -location [list $x $y] -buffer_name eco_clock_pin_$index -net_name eco_clock_pin_$index
        set wire [$leaf getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr index
    }
    # The later clock eats into the hold slack of the paths into these
    # registers. Only ends under the margin are repaired, because a plain hold
    # repair also pads the many scan ends that meet it narrowly.
    repair_hold_misses $hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# Buffer input ports that repair left bare
# A repair can move a port's input buffer down a branch and leave logic on
# the port net itself (rst_n after placement in cts-2). Each such port gets a
# buffer of its own beside its pin that takes over its loads other than
# buffers, delay cells and diodes.
set bare_loads {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    if {[llength $loads] > 0} {
        dict set bare_loads [$bterm getName] $loads
    }
}
puts "ECO: [dict size $bare_loads] input ports without a buffer of their own"
if {[dict size $bare_loads] > 0} {
    global_route -start_incremental
    dict for {port loads} $bare_loads {
        set bterm [$block findBTerm $port]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts "ECO: port $port gets a buffer for [llength $loads] loads"
        insert_buffer -buffer_cell $port_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name eco_port_$port -net_name eco_port_$port
        set wire [[$bterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

# Strengthen weak drivers of long routed nets
# The router can take a net far round the macro rows, beyond what the repair
# estimated. Route-17 routed a buf_1 net 3.0 mm round them, where sign-off
# read 2.69 ns of slew and this script's timer none. A buffer or inverter of
# strength 1 on a net over long_net_length um is sized up in place; any other
# driver of strength 1 there stops the stage, since it would need a new
# buffer and a rule of its own.
set long_net_length 2500
set long_net_sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_inv_1 sg13g2_inv_4}
set long_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] <= $long_net_length * $dbu} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isOutputSignal] || [$inst isDoNotTouch] || ![string match *_1 $master]} {
            continue
        }
        puts [format "ECO: net %s, %.0f um from %s (%s)" [$net getName] \
            [expr {[$wire getLength] / double($dbu)}] [$inst getName] $master]
        if {![dict exists $long_net_sizes $master]} {
            error "eco: no larger size is set for $master on a long net"
        }
        lappend long_drivers $inst
    }
}
puts "ECO: [llength $long_drivers] drivers of strength 1 on nets over $long_net_length um"
if {[llength $long_drivers] > 0} {
    global_route -start_incremental
    foreach inst $long_drivers {
        replace_cell [$inst getName] [dict get $long_net_sizes [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
}

filler_placement $fill_cells
global_connect
check_placement

# Check the wires with the fill in place
file delete $build/8_eco/drc.rpt
drt::check_drc -output_file $build/8_eco/drc.rpt
check_antennas -report_file $build/8_eco/antennas.rpt

# Save
write_db $build/8_eco/$top.odb
write_def $build/8_eco/$top.def

# Extract and time
extract_parasitics -ext_model_file $rc_rules
write_spef $build/8_eco/$top.spef
read_open_extraction final
report_slack $build/8_eco/timing.rpt "After the ECO"
report_checks -path_delay max -scenes [corner_scenes slow] -group_path_count 5 > $build/8_eco/setup.rpt
report_checks -path_delay min -scenes [corner_scenes fast] -group_path_count 5 > $build/8_eco/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/8_eco/limits.rpt
report_power -scene func_slow -digits 4 > $build/8_eco/power.rpt
