# Floorplan

source flow/load.tcl
read_verilog $build/1_synth/$top.v
link_design $top
read_sdc $sdc_file

# Size die and core
set die_height [expr {round($die_width / $aspect_ratio / 0.005) * 0.005}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make routing tracks
# Metal1 to Metal5 share one grid, 0.48 um across and 0.42 um up, which matches the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48

proc snap {value origin step} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Find macros by lane and unit
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^u_lane\[(\d+)\]\.u_unit\.(.+)\.u_ram\.u_macro$} $name -> lane unit]} {
        error "macro $name is not in a lane"
    }
    dict set macros $lane $unit $inst
}
set lane_count [dict size $macros]
if {![dict exists $macro_rows $lane_count]} {
    error "no macro rows for $lane_count lanes"
}
puts "Found [llength [$block getInsts]] instances, $lane_count lanes of macros"

# Fill the rows
set rows {}
set placed_macros {}
foreach row [dict get $macro_rows $lane_count] {
    lassign $row lane patterns
    set members {}
    foreach pattern $patterns {
        foreach unit [lsort -dictionary [dict keys [dict get $macros $lane] $pattern]] {
            set inst [dict get $macros $lane $unit]
            lappend members $inst
            lappend placed_macros $inst
        }
    }
    lappend rows $members
}
if {[llength $placed_macros] != [llength [concat {*}[lmap {lane units} $macros {dict values $units}]]]} {
    error "the macro rows leave macros out"
}

# Lay out the walls
# Rows A and B form wall 1, rows C and D wall 2. Pin edges of one row line up, and the
# back edges face each other across the wall gap. A wall is centred on its longer row,
# and both rows start at its west end.
set table_master [[ord::get_db] findMaster $table_macro]
set row_depth [expr {[$table_master getHeight] / double($dbu)}]
set wall_height [expr {2 * $row_depth + $wall_gap}]
set row_lengths {}
foreach members $rows {
    set length [expr {-$macro_gap}]
    foreach inst $members {
        set length [expr {$length + [[$inst getMaster] getWidth] / double($dbu) + $macro_gap}]
    }
    lappend row_lengths $length
}
lassign [dict get $band_heights $lane_count] north_strip_height middle_band_height
set wall1_top [expr {$core_top - $north_strip_height}]
set wall2_top [expr {$wall1_top - $wall_height - $middle_band_height}]
set walls {}
foreach top [list $wall1_top $wall2_top] first {0 2} {
    set length [tcl::mathfunc::max [lindex $row_lengths $first] [lindex $row_lengths $first+1]]
    set west [snap [expr {$core_x + ($core_width - $length) / 2}] $core_x $site_width]
    lappend walls [list $top [expr {$top - $wall_height}] $west [expr {$west + $length}]]
    puts [format "Wall from %.2f to %.2f um, %.2f um high" $west [expr {$west + $length}] $wall_height]
}

foreach members $rows index {0 1 2 3} {
    lassign [lindex $walls [expr {$index / 2}]] top bottom x
    foreach inst $members {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$index % 2 == 0} {
            set orientation MX
            set y [expr {$top - $height}]
        } else {
            set orientation R0
            set y $bottom
        }
        set y [snap $y $core_y 0.005]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set x [snap [expr {$x + $width + $macro_gap}] $core_x $site_width]
    }
}

# Block rows under the macro rows
# Each row and its halo is one hard blockage that reaches back to the middle of its
# wall. That covers the notch behind the short line buffer and the narrow gaps between
# macros, and leaves the wall free beside a shorter row.
foreach members $rows index {0 1 2 3} {
    lassign [lindex $walls [expr {$index / 2}]] top bottom west
    set east [expr {$west + [lindex $row_lengths $index]}]
    set middle [expr {($top + $bottom) / 2}]
    if {$index % 2 == 0} {
        set y1 $middle
        set y2 [expr {$top + $macro_halo}]
    } else {
        set y1 [expr {$bottom - $macro_halo}]
        set y2 $middle
    }
    odb::dbBlockage_create $block \
        [expr {round(($west - $channel_halo) * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round(($east + $channel_halo) * $dbu)}] [expr {round($y2 * $dbu)}]
}
cut_rows -halo_width_x $channel_halo -halo_width_y $macro_halo

# Place pins by edge
set middle_top [expr {[lindex $walls 0 1] - $macro_halo}]
set middle_bottom [expr {[lindex $walls 1 0] + $macro_halo}]
set centre [expr {$die_width / 2}]
set pin_groups [list \
    pix_*      left   $middle_bottom $middle_top \
    out_*      right  $middle_bottom $middle_top \
    reg_*      bottom [expr {0.15 * $die_width}] [expr {$centre - 60}] \
    scan_*     bottom [expr {$centre + 60}] [expr {0.85 * $die_width}] \
    bist_*     bottom [expr {$centre + 60}] [expr {0.85 * $die_width}]]
set centre_pins {clk rst_n reg_clk reg_rst_n test_mode}
set_io_pin_constraint -pin_names $centre_pins -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}]
set placed $centre_pins
foreach {pattern edge low high} $pin_groups {
    set names {}
    foreach port [get_ports $pattern] {
        set name [get_name $port]
        if {$name ni $placed} {
            lappend names $name
        }
    }
    set_io_pin_constraint -pin_names $names -region $edge:$low-$high
    set placed [concat $placed $names]
}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        error "port [get_name $port] has no edge"
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Save
report_design_area
write_db $build/2_floorplan/floorplan.odb
