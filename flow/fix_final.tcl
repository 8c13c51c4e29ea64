# Final layout of a metal fix

source flow/settings.tcl
set fix $::env(FIX_BUILD)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $fix/spliced.def
puts "Final layout from $fix/spliced.def"

# Write the database, DEF and netlist
file mkdir $fix/final
write_db $fix/final/$top.odb
write_def $fix/final/$top.def
write_verilog -remove_cells $fill_cells $fix/final/$top.v

# Check the changed wiring
check_antennas -report_file $fix/final/antennas.rpt

# Write the abstract and the parasitics
write_abstract_lef -bloat_occupied_layers $fix/final/$top.lef
extract_parasitics -ext_model_file $rc_rules
write_spef $fix/final/$top.spef

# Stream the GDS
set stream [list $::env(PYTHON_EXE) flow/stream_gds.py --def $fix/final/$top.def \
    --lyt $klayout_tech --map $layer_map --allow-empty $gds_empty_cells --out $fix/final/$top.gds]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
    lappend stream --lef [file normalize $lef]
}
foreach gds [concat [list $cell_gds] $macro_gds] {
    lappend stream --gds [file normalize $gds]
}
exec {*}$stream >@ stdout 2>@ stderr
