# Routing

source flow/corners.tcl
read_db $build/5_cts/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file [max_rc_rules]
source_hooks
set_repair_area_weight $area_per_period
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Route globally
# The router writes the congestion report only when edges overflow, and then the
# stage stops before any repair.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $build/6_route/congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
    error "global route overflows, see $congestion_report"
}
estimate_parasitics -global_routing
report_slack $build/6_route/global_timing.rpt "Global route"

# Repair on global routes
# Rerouting the repaired nets moves the detours around the crowded areas, so
# repair runs again on the new routes for as long as the worst slack gains.
# A round that leaves the worst or total setup slack worse than the best so
# far is taken back, wires and all, and the loop ends there.
set best_slack [worst_slack -max -scene slow]
set best_total [total_negative_slack -max -scene slow]
set rounds [open $build/6_route/repair_rounds.rpt w]
puts $rounds "round\tsetup_wns\tsetup_tns\thold_wns_fast\tcells\tresult"
puts $rounds [format "0\t%.3f\t%.3f\t%.3f\t%d\tglobal route" $best_slack $best_total \
    [worst_slack -min -scene fast] [llength [get_cells *]]]
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    begin_repair_round
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set slack [worst_slack -max -scene slow]
    set total [total_negative_slack -max -scene slow]
    set row [format "%d\t%.3f\t%.3f\t%.3f\t%d" $round $slack $total [worst_slack -min -scene fast] [llength [get_cells *]]]
    if {$slack < $best_slack || $total < $best_total} {
        end_repair_round undo
        puts $rounds "$row\ttaken back"
        puts [format "Repair round %d: setup %.3f ns (TNS %.3f) at slow, worse than %.3f ns (TNS %.3f), taken back" \
            $round $slack $total $best_slack $best_total]
        break
    }
    end_repair_round keep
    puts $rounds "$row\tkept"
    puts [format "Repair round %d: setup %.3f ns (TNS %.3f) at slow, kept" $round $slack $total]
    set gain [expr {$slack - $best_slack}]
    set best_slack $slack
    set best_total $total
    if {$slack >= 0 || $gain <= 0.01} {
        break
    }
}
close $rounds
report_slack $build/6_route/repaired_timing.rpt "Repaired"

# Repair antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/6_route/global_antennas.rpt

# Fill the rows
# Plain fill only, because the decap cells break Metal1 spacing (M1.b) beside some cells.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $build/6_route/drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $build/6_route/antennas.rpt
report_wire_length -summary

# Save
write_db $build/6_route/$top.odb
write_def $build/6_route/$top.def

# Extract and time
extract_parasitics -ext_model_file $rc_rules
write_spef $build/6_route/$top.spef
read_corner_spef $build/6_route/$top.spef
report_slack $build/6_route/timing.rpt "Routed"
report_checks -path_delay max -scene slow -group_path_count 5 > $build/6_route/setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 > $build/6_route/hold.rpt
