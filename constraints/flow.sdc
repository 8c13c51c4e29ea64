# Layout flow constraints

# Core clock
create_clock -name clk -period 7.75 [get_ports clk]

# Uncertainty
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# test_mode and scan_en stay free, so that the scan enables, the reset bypass
# and the group gate enables are timed on clk and get hold repair. Each group
# clock is then clk through its gate. A shift or capture path either starts
# and ends on one pulse of one gate (hold) or spans at least one clk period
# (setup), so clk alone covers both test modes.
#
# Pin the register-port mux to clk. The register-port flops then get their
# tree and hold repair against the group 3 flops that share their chains in
# test modes, and 7.75 ns on clk covers their 40 ns on reg_clk in func.
set_case_analysis 1 [get_pins u_clock_control.u_reg_clock_mux.*/S]

# test_mode changes only while the clocks are stopped, so its paths to the
# gates, scan enables and reset bypass are not timed.
set_false_path -from [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# Register port
# The mux is pinned to clk, so reg_clk is only an input that the mux ignores.
set register_inputs [get_ports {reg_clk reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core_clock -max $core_half_period $register_inputs
set_input_delay {*}$core_clock -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core_clock -max $core_half_period $register_outputs
set_output_delay {*}$core_clock -min 0.0 $register_outputs

# Register-port crossings
# In func the register-port flops run on reg_clk, and every path into or out of
# them is bounded to one core period without clock latency. The mux is pinned
# to clk here, so the same bound is set on those flops; without it their paths
# are credited with the tree's latency at the capturing flop, and the worst
# func path (scan_in into the acknowledge synchronizer) went unseen.
set register_port_flops [get_cells {u_register_port.* u_clock_control.u_reg_reset_sync.*} -filter "is_sequential"]
set_max_delay 7.75 -ignore_clock_latency -from [concat [all_registers] [get_ports {scan_in[*] scan_en}]] -to $register_port_flops
set_max_delay 7.75 -ignore_clock_latency -from $register_port_flops -to [all_registers]

# Scan ports
set_input_delay {*}$core_clock -max $core_half_period [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max $core_half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Both reset pins are asynchronous. Bound each, through its synchronizer or the
# test bypass, to one core period, so that repair builds a reset tree that the
# synchronized resets share, and drop hold, because neither pin is clocked.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_clock 0.0 $reset_inputs
set_max_delay 7.75 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
