# Extraction of a routed DEF by the open timer

source flow/settings.tcl
set_thread_count $threads

# Extract as sign-off does
# The layout tool's own extraction reads long wires differently, by up to
# 0.1 ns on a path of route-10, so the ECO judges on this one.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(OPEN_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(OPEN_SPEF)
