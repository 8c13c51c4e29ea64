# Timing view of one corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set views $build/views
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $build/final/$top.odb

# Time the routed block
read_spef [corner_spef $build/final/$top.spef $corner]
read_sdc $::env(FLOW_VIEW_SDC)

# Write the model
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# Measure the port arcs on the flat block
# These are the numbers that the model stands for, taken the way the model
# counts them: data from the port pin at time 0 against the clock latency to
# the register and its library margin.
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line_start pix_frame_start out_ready}]
set coded_outputs [get_ports {out_data[*] out_valid}]
file mkdir $views/checks
set out [open $views/checks/flat_ports_$corner.tsv w]
puts $out "port\tarc\tflat_ns"
foreach port $pixel_inputs {
    set name [get_full_name $port]
    foreach {side arc} {max setup min hold} {
        set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
        if {$end eq ""} {
            error "views: no $arc path from $name"
        }
        set start [[$end path] start_path]
        set data [sta::time_sta_ui [expr {[$end data_arrival_time] - [$start arrival]}]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
            set value [expr {$data - $latency + $margin}]
        } else {
            set value [expr {$latency - $data + $margin}]
        }
        puts $out [format "%s\t%s\t%.5f" $name $arc $value]
    }
}
foreach port $coded_outputs {
    set name [get_full_name $port]
    foreach {side arc} {max clock_to_output_max min clock_to_output_min} {
        set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
        if {$end eq ""} {
            error "views: no $arc path to $name"
        }
        puts $out [format "%s\t%s\t%.5f" $name $arc [sta::time_sta_ui [$end data_arrival_time]]]
    }
}
close $out
puts "views: $corner model and flat port arcs written"
