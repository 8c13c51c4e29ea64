# Flow settings

set top faujasite
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set line_buffer_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set table_macro RM_IHPSG13_2P_512x32_c2_bm_bist

# Read the views that sign-off reads
# Sign-off takes the technology, cell and single-port macro LEFs of the open
# flow's platform, whose via rules differ from the kit's copy, and the
# two-port macro LEF from the kit. A layout built with other views writes vias
# that sign-off cannot read. Every stage times the cells with the platform's
# Liberty (revision 0.1.3), as sign-off does, and the macros with the kit's.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set tech_lef $platform_lef/sg13g2_tech.lef
set cell_lef $platform_lef/sg13g2_stdcell.lef
set macro_lefs [list $platform_lef/$line_buffer_macro.lef $kit/sg13g2_sram/lef/$table_macro.lef]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list \
    $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${line_buffer_macro}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${table_macro}_slow_1p08V_125C.lib]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Floorplan
# The outline holds the placed area of the clock-gated netlist with its spare
# cells (standard cells, spares and macros, with scan, before the clock tree:
# 4.505 mm2 estimated from the synthesized area) at 62 % in a 1.4:1 die. With
# the core margins below, (W - 20)(W / 1.4 - 64) = 4.505 / 0.619 mm2, where
# 0.619 leaves room for the rows that the core loses to snapping, gives a die
# of 3,246 x 2,318.57 um (doc/floorplan.rst).
set die_width 3246.0
set aspect_ratio 1.4
set target_utilization 0.62
set core_margin_x 10.0
set core_margin_y 32.0
# North strip and middle band heights by lane count; the south strip takes the rest.
# At two lanes the north and south strips each hold one lane's back end and
# share the height that the walls and middle band leave in proportion to their
# cells. The middle band carries both lanes' FIFO traffic to the merger and
# keeps 347 um, since at 300 um its east end overflowed in global routing
# (runs/outline.rst).
set band_heights {
    4 {420.0 880.0}
    2 {480.0 347.0}
}
set macro_gap 10.0
set wall_gap 4.0
set macro_halo 10.0
set channel_halo 20.0
# Macro rows from north to south, each a lane and its units from west to east.
# Rows A and C face north, B and D face south. At two lanes a lane's tables and
# FIFO face its back end in the outer strip and its line buffers face the
# distributor in the middle band.
set macro_rows {
    4 {
        {0 {u_line_buffer* u_activity_table u_sign_table u_fifo}}
        {1 {u_line_buffer* u_activity_table u_sign_table u_fifo}}
        {2 {u_line_buffer* u_activity_table u_sign_table u_fifo}}
        {3 {u_line_buffer* u_activity_table u_sign_table u_fifo}}
    }
    2 {
        {0 {u_activity_table u_sign_table u_fifo}}
        {0 {u_line_buffer*}}
        {1 {u_line_buffer*}}
        {1 {u_activity_table u_sign_table u_fifo}}
    }
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid
set followpin_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_pitch 60.0
set mesh_layer Metal5
set macro_mesh_width 4.0
set macro_mesh_pitch 12.0
set tap_bar_width 24.0
set tap_bar_length 500.0
set tap_bar_gap 6.0
set tap_pin_length 20.0

# Scan
set scan_flop sg13g2_sdfrbp_1
set chains_per_group 4
set group_gates {
    u_clock_control.u_group_gate_0 0
    u_clock_control.u_group_gate_1 1
    u_clock_control.u_group_gate_2 2
    u_clock_control.u_group_gate_3 3
    u_clock_control.u_reg_gate 3
}
set group_spread_limit 0.05
set scan_stitch_band 20.0

# Spare cells
# A cluster stands in three rows of 54 sites: the two spare flops each in a
# row of its own with a tie cell and small gates, the other gates in the third.
# Its tie cells drive no more than the fanout limit, so the inputs of the
# gates listed as high inputs take the high tie, and all others, the flops' D
# among them, the low one.
set spare_rows {
    {sdfrbp_1 tielo nand2_1 nand2_1 inv_2}
    {sdfrbp_1 tiehi nor2_1 nor2_1 inv_2}
    {mux2_1 and2_1 or2_1 xor2_1 xnor2_1 a21oi_1 o21ai_1 buf_4}
}
set spare_high_inputs {nand2_1/A nand2_1/B and2_1/A and2_1/B xnor2_1/A xnor2_1/B
    o21ai_1/A1 o21ai_1/A2 o21ai_1/B1 mux2_1/A0 mux2_1/A1 mux2_1/S}
set spare_reach 130.0

# Placement
set place_density 0.70
set output_region_depth 40.0
set output_region_margin 10.0
set output_region_density 0.5
set max_fanout 16
set setup_derate 0.05
set timing_path_count 20

# Clock tree
set fast_libs [list \
    $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${line_buffer_macro}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${table_macro}_fast_1p32V_m55C.lib]
set typ_libs [list \
    $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${line_buffer_macro}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${table_macro}_typ_1p20V_25C.lib]
set dont_use_cells {sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1}
set cts_cluster_size 8
# Leaf clusters span at most this many microns, so that no leaf wire runs
# round a macro to its register (the 260 um leaf of route-6).
set cts_cluster_diameter 60.0
# Sign-off holds register clock pins to 150 ps of slew at typical. The tree
# aims under this slew at slow, and the clock tree stage fails above it.
# The pin that sign-off put at 186 ps read 0.162 ns at slow in the flow, and
# the rest at most 0.125 ns (run signoff-3).
set clock_pin_slew_limit 0.14
set cts_max_skew 0.15
# Within a group, registers behind clock gates and free registers may differ in
# clock arrival by at most this much at either corner, and the stage fails above it.
set gated_skew_limit 0.2
set macro_branch_buffer sg13g2_buf_8
set macro_branch_wire_length 400
set macro_branch_offset 5.0
set macro_clock_lead 1.2
set macro_clock_margin 0.15
set register_delay_buffer sg13g2_buf_4
set register_delay_limit 12
set hold_margin 0.1

# ECO margins
# The ECO times each corner on its own wire capacitance (flow/rc.tcl), as
# sign-off does, and keeps a little in hand for the fill and the reroute.
set eco_setup_margin 0.1
set eco_rounds 3
set eco_slew_margin 15
# A register whose clock pin still reads over clock_pin_slew_limit at slow
# after the routed repair gets a buffer of its own.
set clock_pin_buffer sg13g2_buf_4
# An input port whose net repair left with logic on it gets this buffer.
set port_buffer sg13g2_buf_4

# Routing
set route_layer_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
set route_repair_rounds 5
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
# Wire corners: capacitance at the slow, typical and fast corners over the
# nominal rules (flow/rc.tcl)
set rc_capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# Repair values area lightly, since the core has room: 1 % of the period is
# worth this many per cent of cell area.
set area_per_period 20

# GDS
# Each layout matches the LEF that the flow reads for the same cell.
set klayout_tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set cell_gds $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
set macro_gds [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/$line_buffer_macro.gds $kit/sg13g2_sram/gds/$table_macro.gds]
set gds_empty_cells {^RM_IHPSG13_\dP_BITKIT_}

# Wire parasitics by corner
source flow/rc.tcl

# Steps that the layout tool adds to OpenROAD's commands stand in a hook
# script, which the environment names in FLOW_HOOKS.
proc source_hooks {} {
    if {![info exists ::env(FLOW_HOOKS)] || ![file isfile $::env(FLOW_HOOKS)]} {
        error "FLOW_HOOKS names no hook script"
    }
    uplevel #0 [list source $::env(FLOW_HOOKS)]
}
