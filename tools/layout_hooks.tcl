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
