# Extraction by the open timer

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

# Extract the final layout
# The layout tool's extraction reads up to 0.3 ns from sign-off's on long
# nets, and its timer reads Liberty's capacitance ranges where sign-off reads
# the nominal values, so the flow's own prediction of sign-off is made here.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(FLOW_VIEW_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
file mkdir $build/final/open
write_spef $build/final/open/$top.spef
