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

# Time each corner on its own wire capacitance
read_corner_spef $build/6_route/$top.spef
report_slack $build/8_eco/before.rpt "Before the ECO"

# Repair and route
remove_fillers
repair_routed_layout [max_rc_rules] $eco_setup_margin $hold_margin $eco_slew_margin \
    $min_routing_layer $max_routing_layer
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
