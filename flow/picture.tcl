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
# shows the macro rows, the placed cells and the supply straps on Metal5 and
# TopMetal1, without the signal wires, the cell rails and the fill.
set options {}
if {$::env(FLOW_PICTURE_ROUTED)} {
    foreach control {Nets/Signal Nets/Clock Nets/Reset Nets/Scan Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Via4 Layers/TopVia1 "Instances/Physical/Fill cell"} {
        lappend options -display_option [list $control false]
    }
} else {
    foreach control {Nets/Power Nets/Ground Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Layers/Metal5 Layers/TopMetal1} {
        lappend options -display_option [list $control false]
    }
    lappend options -display_option [list "Heat Maps/Placement Density" true]
}

# Draw about 360 pixels high, a routed layout 720
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set pixels [expr {$::env(FLOW_PICTURE_ROUTED) ? 720 : 360}]
save_image -resolution [expr {$height / $pixels}] {*}$options [file normalize $::env(FLOW_PICTURE)]
