# Liberty that sign-off reads

# Sign-off times the cells with the open flow platform's Liberty (revision
# 0.1.3), while the layout stages read the kit's (0.1.4). Their tables part by
# up to 0.16 ns on one path of route-8, so the flow's prediction of sign-off
# reads the platform's cells. The SRAM views are the kit's in both.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
foreach {corner cells macros} {
    slow sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C
    typ sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C
} {
    set ${corner}_libs [list $platform_lib/$cells.lib \
        $kit/sg13g2_sram/lib/${line_buffer_macro}_$macros.lib \
        $kit/sg13g2_sram/lib/${table_macro}_$macros.lib]
}
