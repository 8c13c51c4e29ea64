# Functional mode

# Core clock
create_clock -name clk -period 7.75 [get_ports clk]

# Register-port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode low opens every group gate, selects reg_clk at the register-port
# mux, holds the scan enables low and switches the reset bypass off.
set_case_analysis 0 [get_ports test_mode]

# Stop clk at the register-port mux. The timer still passes a clock through
# the unselected input of a mux under case analysis, and clk would reach the
# register-port flops beside reg_clk.
set_disable_timing -from A1 -to X [get_cells u_clock_control.u_reg_clock_mux.*]

source [file join [file dirname [info script]] common.tcl]

# Register port
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 20.0 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs

# Scan ports
# The chains are idle in func, but their ports still switch with the last flops.
set_input_delay {*}$core_clock -max $core_half_period [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $core_half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Register-port crossings
# reg_clk and clk are asynchronous. Bound the handshake crossings to one core
# period so that each synchronizer stays close to its source, and drop hold,
# which has no meaning between unrelated clocks.
set_max_delay 7.75 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 7.75 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# With the bypass off, rst_n reaches only the D input of the core reset
# synchronizer's first stage, and the reset pins of the combined one with
# reg_rst_n, which also clears both stages of its own. Bound these paths to one
# core period and drop hold, because neither pin is clocked.
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$register_clock 0.0 [get_ports reg_rst_n]
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 7.75 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
