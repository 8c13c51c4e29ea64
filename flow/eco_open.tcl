# Routed layout for the open timer

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $threads

# Read the routed DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/6_route/$top.def

# Extract as sign-off does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
file mkdir $build/8_eco/open
write_spef $build/8_eco/routed.spef

# Scale the extraction to each corner
# The sessions that resolve the constraints run side by side, so each reads
# a copy that is written here once.
foreach corner {slow fast} {
    corner_spef $build/8_eco/routed.spef $corner
}

# Save the layout for those sessions
write_db $build/8_eco/open/$top.odb
puts "eco_open: $build/6_route/$top.def extracted and saved"
