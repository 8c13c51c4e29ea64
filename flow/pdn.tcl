# Power grid

source flow/load.tcl
read_db $build/2_floorplan/$top.odb
read_sdc $sdc_file

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal5 straps over the rows would sit on the via stacks from the followpins to
# TopMetal1, so Metal5 is used over the macros alone.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# Cross the macro supply pins
# The SRAM supply pins stand upright on Metal4 along the pin edge, so Metal5 runs across them.
define_pdn_grid -name macro_grid -macro -cells [list $line_buffer_macro $table_macro] -halo 2
add_pdn_stripe -grid macro_grid -layer $mesh_layer -width $macro_mesh_width -pitch $macro_mesh_pitch \
    -spacing [expr {$macro_mesh_pitch / 2 - $macro_mesh_width}] -offset 1
add_pdn_connect -grid macro_grid -layers [list Metal4 $mesh_layer]
add_pdn_connect -grid macro_grid -layers [list $mesh_layer $strap_layer]

pdngen

# Add the supply taps
# Each tap is a block pin on a bar in the margin between core and die. A bar ties the
# straps of its own rail, whose ends are lengthened to reach it. The other rail's straps
# stop at the core edge, below the bar.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $strap_layer]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Round to the manufacturing grid
# The tap positions are fractions of the die width, which the router flags as
# off grid unless every bar and pin coordinate is a multiple of 5 nm.
set grid [expr {round(0.005 * $dbu)}]

proc um {value} {
    return [expr {$::grid * round($value * $::dbu / $::grid)}]
}

foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$rail eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setSpecial
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach edge {north south} {
        foreach fraction {0.16667 0.5 0.83333} {
            set tap_x [expr {$fraction * $die_width}]
            if {$rail eq "VDD"} {
                set bar_x1 [expr {$tap_x - $tap_bar_gap / 2 - $tap_bar_length}]
                set bar_x2 [expr {$tap_x - $tap_bar_gap / 2}]
                set pin_x1 [expr {$bar_x2 - $tap_pin_length}]
                set pin_x2 $bar_x2
            } else {
                set bar_x1 [expr {$tap_x + $tap_bar_gap / 2}]
                set bar_x2 [expr {$bar_x1 + $tap_bar_length}]
                set pin_x1 $bar_x1
                set pin_x2 [expr {$bar_x1 + $tap_pin_length}]
            }
            if {$edge eq "north"} {
                set bar_y1 [expr {$die_height - $tap_bar_width}]
                set bar_y2 $die_height
            } else {
                set bar_y1 0.0
                set bar_y2 $tap_bar_width
            }
            odb::dbSBox_create $swire $layer [um $bar_x1] [um $bar_y1] [um $bar_x2] [um $bar_y2] STRIPE
            set joined 0
            foreach strap $straps {
                lassign $strap x1 x2 y1 y2
                if {$x1 < [um $bar_x1] || $x2 > [um $bar_x2]} {
                    continue
                }
                if {$edge eq "north"} {
                    odb::dbSBox_create $swire $layer $x1 $y2 $x2 [um $bar_y1] STRIPE
                } else {
                    odb::dbSBox_create $swire $layer $x1 [um $bar_y2] $x2 $y1 STRIPE
                }
                incr joined
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer [um $pin_x1] [um $bar_y1] [um $pin_x2] [um $bar_y2]
            $bpin setPlacementStatus FIRM
            puts [format "%s tap %s at x %.1f um joins %d straps" $rail $edge $tap_x $joined]
        }
    }
}

# Save
write_db $build/3_pdn/$top.odb
