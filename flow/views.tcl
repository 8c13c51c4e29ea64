# Timing view of one corner

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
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
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
read_spef [corner_spef $build/final/$top.spef $corner]

# Write the model
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib
