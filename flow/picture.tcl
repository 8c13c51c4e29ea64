# Placed layout picture

source flow/settings.tcl
set build $::env(FLOW_BUILD)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $build/4_place/$top.def

# Draw cells, macros and taps
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1} {
    lappend hidden -display_option [list $control false]
}
lappend hidden -display_option [list "Heat Maps/Placement Density" true]
save_image -resolution [expr {$height / 400}] {*}$hidden [file normalize $::env(FLOW_PICTURE)]
