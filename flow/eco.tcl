# Timing ECO on the routed layout
#
# The routed repair (a hook of the tool, named in FLOW_HOOKS) extracts the
# routed wires with the maximum RC rules, repairs setup, hold, slew and
# capacitance on them, routes the changes in detail and extracts again, and
# keeps a round only where it gains. Fill comes out before and goes back after.

source flow/corners.tcl
read_db $build/6_route/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file $rc_rules
source_hooks
set_repair_area_weight $area_per_period
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time each corner on its own wire capacitance
read_corner_spef $build/6_route/$top.spef
report_slack $build/8_eco/before.rpt "Before the ECO"

# Repair and route
remove_fillers
repair_routed_layout [max_rc_rules] $eco_setup_margin $hold_margin $eco_slew_margin \
    $min_routing_layer $max_routing_layer

# Buffer clock pins at the end of long leaf wires
# A register whose clock pin the repair left far from its leaf buffer gets a
# buffer of its own beside it, on the same leaf net.
extract_parasitics -ext_model_file $rc_rules
write_spef $build/8_eco/repaired.spef
read_corner_spef $build/8_eco/repaired.spef
set slow_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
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
read_corner_spef $build/8_eco/$top.spef
report_slack $build/8_eco/timing.rpt "After the ECO"
report_checks -path_delay max -scene slow -group_path_count 5 > $build/8_eco/setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 > $build/8_eco/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/8_eco/limits.rpt
report_power -scene slow -digits 4 > $build/8_eco/power.rpt
