# Shared mode constraints

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Count port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_half_period [expr {0.5 * [get_property [get_clocks clk] period]}]

# Pixel input
# A test mode names the group clock of the port registers before it sources
# this file, since there they run on group clocks and not on clk.
if {![info exists pixel_reference]} {
    set pixel_reference clk
}
set pixel_clock [at_mean_arrival $pixel_reference]
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_start}]
set_input_delay {*}$pixel_clock -max 3.1 $pixel_inputs
set_input_delay {*}$pixel_clock -min 0.0 $pixel_inputs

# Coded output
if {![info exists output_reference]} {
    set output_reference clk
}
set output_clock [at_mean_arrival $output_reference]
set coded_outputs [get_ports {out_data[*] out_valid}]
set_output_delay {*}$output_clock -max 5.04 $coded_outputs
set_output_delay {*}$output_clock -min 0.0 $coded_outputs
set_input_delay {*}$output_clock -max 5.04 [get_ports out_ready]
set_input_delay {*}$output_clock -min 0.0 [get_ports out_ready]

# Mode pins
set mode_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -max $core_half_period $mode_inputs
set_input_delay {*}$core_clock -min 0.0 $mode_inputs

# BIST result
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_clock -max $core_half_period $bist_outputs
set_output_delay {*}$core_clock -min 0.0 $bist_outputs
