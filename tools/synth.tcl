# Synthesis of faujasite

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top faujasite

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Bar cells the netlist must not hold
# Scan flops come in by the swap after the floorplan, and only the single-drive flops have a scan twin.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_dlygate4sd*
}

# Keep every register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Aim 1 ns short of the period
# Built at the whole period, the adders came out as ripple chains with about
# 0.1 ns to spare, and routed timing lost 1 to 2 ns against the estimate.
set_layout_estimate -figures {aim 0.871}

synthesize -effort medium

# Write netlist and reports
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.rpt

# Summarize the cell count
set total 0
set buffers 0
set registers 0
set area 0.0
set counts [open $out_dir/cell_counts.rpt]
while {[gets $counts line] >= 0} {
    if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || [lindex $line 2] eq "cells"} {
        continue
    }
    lassign $line count cell_area cell
    incr total $count
    set area [expr {$area + $cell_area}]
    if {[regexp {_(buf|inv)_\d+$} $cell]} {
        incr buffers $count
    }
    if {[regexp {sg13g2_(s?df|dl)} $cell]} {
        incr registers $count
    }
}
close $counts
set summary [open $out_dir/cell_summary.rpt w]
puts $summary "cells $total"
puts $summary "logic [expr {$total - $buffers}]"
puts $summary "buffers $buffers"
puts $summary "registers $registers"
puts $summary [format "area %.0f" $area]
close $summary
