# Final layout

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set routed $::env(FLOW_ROUTED)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $build/$routed/$top.odb
puts "Final layout from $routed"

# Write the database, DEF and netlist
file mkdir $build/final
write_db $build/final/$top.odb
write_def $build/final/$top.def
write_verilog -remove_cells $fill_cells $build/final/$top.v

# Write the abstract and the parasitics
# The router's patches are gone after extraction, so it comes after the database and DEF.
write_abstract_lef -bloat_occupied_layers $build/final/$top.lef
extract_parasitics -ext_model_file $rc_rules
write_spef $build/final/$top.spef

# Stream the GDS
set stream [list $::env(PYTHON_EXE) flow/stream_gds.py --def $build/final/$top.def \
    --lyt $klayout_tech --map $layer_map --allow-empty $gds_empty_cells --out $build/final/$top.gds]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    lappend stream --lef [file normalize $lef]
}
foreach gds [concat [list $cell_gds] $macro_gds] {
    lappend stream --gds [file normalize $gds]
}
exec {*}$stream >@ stdout 2>@ stderr
