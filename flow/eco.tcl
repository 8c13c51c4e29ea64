# Timing ECO on the routed layout

source flow/corners.tcl
read_db $build/6_route/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file $rc_rules
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Time on the extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $build/6_route/$top.spef
}
report_slack $build/8_eco/before.rpt "Before the ECO"

# Record the cells as they stand
set block [ord::get_db_block]
remove_fillers
set standing {}
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair the last violations
# Standing cells are locked, so that only new and resized cells move.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Unroute the nets of changed cells
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO touches [dict size $changed_nets] nets"
global_route -end_incremental

# Route the changes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/8_eco/drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $build/8_eco/antennas.rpt

# Save
write_db $build/8_eco/$top.odb
write_def $build/8_eco/$top.def

# Extract and time
extract_parasitics -ext_model_file $rc_rules
write_spef $build/8_eco/$top.spef
read_spef $build/8_eco/$top.spef
report_slack $build/8_eco/timing.rpt "After the ECO"
report_checks -path_delay max -scene slow -group_path_count 5 > $build/8_eco/setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 > $build/8_eco/hold.rpt
