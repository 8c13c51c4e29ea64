# Placement

source flow/load.tcl
read_db $build/3_pdn/$top.odb
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_timing_derate -early [expr {1 - $setup_derate}]
set_timing_derate -late [expr {1 + $setup_derate}]
set_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Remove synthesis buffers
remove_buffers

# Place without timing for the stitch
global_placement -density $place_density -skip_nesterov_place

# Stitch the chains
source flow/scan_stitch.tcl

# Place for timing
global_placement -density $place_density -timing_driven -routability_driven

# Repair and legalize
# A fanout limit makes the reset and scan enable nets into buffer trees. Without it
# their repair strings buffers in a chain across the die.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -skip_pin_swap
    detailed_placement
    estimate_parasitics -placement
}
check_placement

# Report timing at the slow corner
proc path_rows {paths} {
    set rows {}
    foreach path $paths {
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set lib_cell [get_property $cell ref_name]
            if {![regexp {_(buf|inv)_\d+$} $lib_cell] && ![get_property [get_lib_cells */$lib_cell] is_sequential]} {
                incr depth
            }
        }
        lappend rows [format "%.3f\t%d\t%s\t%s" [get_property $path slack] $depth \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    return $rows
}

set report [open $build/4_place/timing.rpt w]
puts $report [format "wns %.3f ns" [worst_slack -max]]
puts $report [format "tns %.3f ns" [total_negative_slack -max]]
foreach group {clk asynchronous} {
    set paths [find_timing_paths -path_delay max -path_group $group -group_path_count $timing_path_count -sort_by_slack]
    puts $report "\n$group\nslack\tdepth\tstartpoint\tendpoint"
    puts $report [join [path_rows $paths] \n]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/4_place/worst_paths.rpt
report_design_area

# Save
write_db $build/4_place/$top.odb
write_def $build/4_place/$top.def
write_verilog $build/4_place/$top.v
