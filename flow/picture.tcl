# Layout picture

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Choose what to draw
# A placement shows cells, macros, taps and the density map. A routed layout
# shows the signal wires without the supply grid and the fill.
set options {}
if {$::env(FLOW_PICTURE_ROUTED)} {
    foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopVia1 "Instances/Physical/Fill cell"} {
        lappend options -display_option [list $control false]
    }
} else {
    foreach control {Nets/Power Nets/Ground Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1} {
        lappend options -display_option [list $control false]
    }
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# Draw about 360 pixels high
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 360}] {*}$options [file normalize $::env(FLOW_PICTURE)]
