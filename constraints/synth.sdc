# Synthesis constraints

# Core clock
create_clock -name clk -period 7.75 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# The register-port mux is pinned to clk, as in the layout constraints.
set_case_analysis 1 [get_pins u_clock_control.u_reg_clock_mux.*/S]

source [file join [file dirname [info script]] common.tcl]

# Register port
set register_inputs [get_ports {reg_clk reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_clock -max $core_half_period $register_inputs
set_input_delay {*}$core_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core_clock -max $core_half_period $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs

# Scan ports
set_input_delay {*}$core_clock -max $core_half_period [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $core_half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both reset pins and test_mode are timed here as plain inputs of clk, with no
# exception. Synthesis turns a register enable into a clock gate only where the
# registers clear on a timed reset, and an exception on the reset or on the
# test-mode bypass of the reset synchronizers would keep every enable as a mux.
# The layout constraints bound the same paths to one period.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_clock 0.0 $reset_inputs

# Clock gating setup
# An enable must reach its gate 0.35 ns ahead of the clock edge, the expected
# delay from a gate to its registers at slow, so that an enable that would
# fail once the tree is built keeps its mux.
set_clock_gating_check -setup 0.35
