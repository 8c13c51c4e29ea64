# Hooks of the place-and-route tool (laypnr)
#
# The layout scripts in flow/ use OpenROAD's commands. These steps use
# commands and options that laypnr adds, so they stand here, and the flow
# calls them by the names below. tools.mk names this file in FLOW_HOOKS.

# Have repair weigh 1 % of the period at this many per cent of cell area
proc set_repair_area_weight {percent} {
    set_opt_config -area_per_period $percent
}

# Repair the routed layout on extracted wires
# Each round extracts with the given rules, repairs setup, hold, slew and
# capacitance, routes the changes in detail and extracts again; a round is
# kept only where it gains.
proc repair_routed_layout {rules setup_margin hold_margin slew_margin bottom_layer top_layer} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $slew_margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Open a round of repair that can be taken back
proc begin_repair_round {} {
    begin_trial
}

# Close the round: keep it, or undo it with its wires and parasitics
proc end_repair_round {action} {
    switch -- $action {
        keep {end_trial -keep}
        undo {end_trial -undo}
        default {error "end_repair_round: keep or undo, not $action"}
    }
}

# Repair hold only at ends under the margin
# Without -hold_missed_only the repair also pads ends that already meet the
# margin narrowly, which after the clock-pin buffers of the ECO took about
# 1,100 buffers for 16 ends under it.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
