# Scan capture mode

# Core clock
create_clock -name clk -period 7.75 [get_ports clk]

# Group clocks
# Every group gate passes the same clk pulse, in core cycle 0 of a period of
# four. The gates stay closed for a whole period after the last shift, so
# the shift-to-capture paths have at least this 31 ns.
foreach group {0 1 2 3} {
    create_generated_clock -name group_clk$group -source [get_ports clk] -master_clock clk \
        -edges {1 2 9} [get_pins u_clock_control.u_group_gate_$group.*/GCLK]
}

# Register-port clock
# In test modes the mux passes clk and the register-port gate opens with group 3.
create_generated_clock -name group_clk3_reg -source [get_ports clk] -master_clock clk \
    -edges {1 2 9} [get_pins u_clock_control.u_reg_gate.*/GCLK]

# Uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode high selects clk at the register-port mux, hands the group gates
# to their enable flops and turns the reset bypass on. scan_en stays free:
# the scan_en register and the scan enables are timed in this mode.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both reset pins high through shift and capture, and tests
# the asynchronous resets with slow patterns of their own, so the reset bypass
# is not timed at speed.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Take port budgets from the group clocks of the port registers
# In test modes the distributor's registers run on group 3 and the merger's
# on group 1, so the pixel and coded-output budgets count from those clocks.
set pixel_reference group_clk3
set output_reference group_clk1
source [file join [file dirname [info script]] common.tcl]

# A generated clock has no period until the timer updates, so take the group
# period from clk.
set group_half_period [expr {2 * [get_property [get_clocks clk] period]}]

# Scan chains
# Chain 4g+i belongs to group g.
foreach group {0 1 2 3} {
    set group_clock [at_mean_arrival group_clk$group]
    set chains [lmap chain {0 1 2 3} { expr {4 * $group + $chain} }]
    set chain_inputs [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
    set chain_outputs [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    set_input_delay {*}$group_clock -max $group_half_period $chain_inputs
    set_input_delay {*}$group_clock -min 0.0 $chain_inputs
    set_output_delay {*}$group_clock -max $group_half_period $chain_outputs
    set_output_delay {*}$group_clock -min 0.0 $chain_outputs
}

# Register port
set register_clock [at_mean_arrival group_clk3_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max $group_half_period $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max $group_half_period $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# The register-port mux passes clk in test modes, so reg_clk is only an input
# that the mux ignores.
set_input_delay {*}$core_clock -max $core_half_period [get_ports reg_clk]
set_input_delay {*}$core_clock -min 0.0 [get_ports reg_clk]
