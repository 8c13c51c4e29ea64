# Final layout for the open timer

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set target $::env(FLOW_VIEW_DB)
set_thread_count $threads

# Convert the final DEF
# The open timer cannot read the layout tool's database, and reading the DEF
# takes minutes, so it is converted once for every session.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/final/$top.def
file mkdir [file dirname $target]
write_db $target
puts "views_db: $build/final/$top.def written to $target"
