# Synthesis of faujasite

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set top faujasite

set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, macros last
# The cells come from the open flow platform's Liberty, which sign-off reads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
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

# Gate the clock of every register bank with a load enable
# A bank of fewer than four bits keeps its muxes, since the gate's area
# (30.8 um2) is then above that of the muxes it replaces. A gate drives at most
# eight registers, the fanout limit of the cell library and the tree's leaf
# cluster. Port registers keep their muxes, so that their launch and capture
# stay on the free branch that the port budgets are measured on, and so do the
# test control registers that build the group clocks.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except {
    u_pixel_distributor.input_*
    u_output_merger.out_data u_output_merger.out_valid
    u_output_merger.skid_data_q u_output_merger.skid_valid_q
    u_register_port.*
    u_clock_control.*
}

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

# Report the clock gating
# Every register of the netlist is either behind an inferred gate or sorted by
# why it has none.
set gates {}
set gated 0
set kept_out {}
set record [open $out_dir/registers.tsv]
while {[gets $record line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line \t] source fate instance pin polarity detail
    if {$fate ne "kept"} {
        continue
    }
    if {[regexp {^behind the clock gate (clockgate\S*)$} $detail -> gate]} {
        dict set gates $gate 1
        incr gated
        continue
    }
    set bank [regsub -all {\[\d+\]} $source ""]
    if {[regexp {^u_pixel_distributor\.input_|^u_output_merger\.(out_data|out_valid|skid_data_q|skid_valid_q)$|^u_register_port\.} $bank]} {
        set reason "port register"
    } elseif {[regexp {stage[12]_q$} $bank]} {
        set reason "synchronizer"
    } elseif {[string match u_clock_control.* $bank]} {
        set reason "test control"
    } elseif {[string match *u_collar.captured_q $bank]} {
        set reason "BIST capture, behind its collar gate"
    } else {
        set reason "no enable, a bank under four bits or a late enable"
    }
    dict incr kept_out "$reason\t$bank"
}
close $record
set total $gated
foreach bits [dict values $kept_out] {
    incr total $bits
}
set gating [open $out_dir/clock_gating.rpt w]
puts $gating "gates [dict size $gates]"
puts $gating "gated_bits $gated"
puts $gating "register_bits $total"
puts $gating [format "gated_share %.1f %%" [expr {100.0 * $gated / $total}]]
puts $gating "\n# ungated banks\nreason\tbank\tbits"
foreach key [lsort [dict keys $kept_out]] {
    puts $gating "$key\t[dict get $kept_out $key]"
}
close $gating
puts [format "Clock gating: %d gates for %d of %d register bits (%.1f %%)" [dict size $gates] $gated $total [expr {100.0 * $gated / $total}]]
