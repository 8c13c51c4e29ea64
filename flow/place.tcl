# Placement

source flow/load.tcl
read_db $build/3_pdn/$top.odb
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_extraction_rules_file [max_rc_rules]
source_hooks
set_repair_area_weight $area_per_period
set_timing_derate -early [expr {1 - $setup_derate}]
set_timing_derate -late [expr {1 + $setup_derate}]
set_dont_use {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Remove synthesis buffers
remove_buffers

# Keep the coded output registers by their pins
# The output delay leaves the out_data and out_valid registers about 2.5 ns to
# reach the east pins, and out_ready as long to reach their enables, so these
# registers are fenced into a strip along the pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output_registers [get_fanin -to [get_ports {out_data[*] out_valid}] -startpoints_only -only_cells -flat]
set ready_registers [get_fanout -from [get_ports out_ready] -endpoints_only -only_cells -flat]
set pin_low ""
set pin_high ""
foreach port [get_ports {out_*}] {
    foreach bpin [[$block findBTerm [get_name $port]] getBPins] {
        set box [$bpin getBBox]
        set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
        set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
    }
}
set fenced {}
set fenced_area 0
foreach cell [concat $output_registers $ready_registers] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $fenced $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        dict set fenced $name $inst
        set fenced_area [expr {$fenced_area + [$master getWidth] * double([$master getHeight])}]
    }
}

# Size the strip for its registers
# The strip spans the pins and its margins, and at least the height that holds
# the fenced registers at output_region_density, since the pin placer may put
# the pins closer together than the registers need.
set core [$block getCoreArea]
set depth [expr {round($output_region_depth * $dbu)}]
set low [expr {$pin_low - round($output_region_margin * $dbu)}]
set high [expr {$pin_high + round($output_region_margin * $dbu)}]
set least [expr {round($fenced_area / $output_region_density / $depth)}]
if {$high - $low < $least} {
    set middle [expr {($low + $high) / 2}]
    set low [expr {$middle - $least / 2}]
    set high [expr {$low + $least}]
}
set region [odb::dbRegion_create $block output_registers]
odb::dbBox_create $region [expr {[$core xMax] - $depth}] $low [$core xMax] $high
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region output_registers]
dict for {name inst} $fenced {
    $group addInst $inst
}
puts [format "Fenced %d output registers into %.0f x %.1f um along the east pins" [dict size $fenced] \
    $output_region_depth [expr {($high - $low) / double($dbu)}]]

# Place without timing for the stitch
global_placement -density $place_density -skip_nesterov_place

# Stitch the chains
source flow/scan_stitch.tcl

# Place for timing
global_placement -density $place_density -timing_driven -routability_driven

# Stitch the spare flops
source flow/spare_stitch.tcl

# Buffer the ports
# Every port that switches gets a buffer of its own, which the later repairs keep.
buffer_ports -inputs -outputs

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
