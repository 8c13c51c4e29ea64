# Spare cells

source flow/load.tcl
read_db $build/2_floorplan/swapped.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Measure the cells and the rows
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
}
set cluster_width 0.0
set cluster_area 0.0
foreach row $spare_rows {
    set width 0.0
    foreach kind $row {
        set master [$db findMaster sg13g2_$kind]
        if {$master eq "NULL"} {
            error "no cell sg13g2_$kind"
        }
        set width [expr {$width + [microns [$master getWidth]]}]
        set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Find the output register fence
# The placement stage fences the out_data and out_valid registers into a strip
# along the east pins, so no spare may stand there.
set core [$block getCoreArea]
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![string match out_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
        set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
    }
}
set keepouts [list [list [expr {[$core xMax] - round($output_region_depth * $dbu)}] \
    [expr {$pin_low - round($output_region_margin * $dbu)}] [$core xMax] \
    [expr {$pin_high + round($output_region_margin * $dbu)}]]]

# Collect the blockages and macro halos
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# Free the rows of the keep-outs
# Each row keeps the spans that no keep-out covers.
proc free_spans {x1 x2 y1 y2} {
    set spans [list [list $x1 $x2]]
    foreach keepout $::keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$ky2 <= $y1 || $ky1 >= $y2} {
            continue
        }
        set next {}
        foreach span $spans {
            lassign $span sx1 sx2
            if {$kx2 <= $sx1 || $kx1 >= $sx2} {
                lappend next $span
                continue
            }
            if {$kx1 > $sx1} {
                lappend next [list $sx1 $kx1]
            }
            if {$kx2 < $sx2} {
                lappend next [list $kx2 $sx2]
            }
        }
        set spans $next
    }
    return $spans
}

set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] $row
}
set free_area 0.0
set row_spans {}
foreach y [lsort -integer [dict keys $rows_by_y]] {
    set spans {}
    foreach row [dict get $rows_by_y $y] {
        set box [$row getBBox]
        set spans [concat $spans [free_spans [$box xMin] [$box xMax] [$box yMin] [$box yMax]]]
    }
    set spans [lsort -integer -index 0 $spans]
    dict set row_spans $y $spans
    foreach span $spans {
        set free_area [expr {$free_area + [microns [expr {[lindex $span 1] - [lindex $span 0]}]] * $row_height}]
    }
}

# Derive count and pitch
# A square grid of pitch P leaves no point of its cells over P / sqrt(2) from a
# site, so the reach sets the largest pitch, and the free rows the count.
set count [expr {int(ceil($free_area / (2 * $spare_reach * $spare_reach)))}]
set pitch [expr {sqrt($free_area / $count)}]
puts [format "Spare clusters: %d of %.1f um2 at a pitch of %.1f um over %.0f um2 of free rows, %.2f %% of %.0f um2 of cells" \
    $count $cluster_area $pitch $free_area [expr {100 * $count * $cluster_area / $cell_area}] $cell_area]

# Group the rows into bands
# Consecutive rows whose free spans match within a few microns form a band.
proc same_spans {first second} {
    if {[llength $first] != [llength $second]} {
        return 0
    }
    foreach a $first b $second {
        if {abs([lindex $a 0] - [lindex $b 0]) > 5 * $::dbu || abs([lindex $a 1] - [lindex $b 1]) > 5 * $::dbu} {
            return 0
        }
    }
    return 1
}

set bands {}
set band_rows {}
set band_spans {}
foreach y [lsort -integer [dict keys $row_spans]] {
    set spans [dict get $row_spans $y]
    if {[llength $band_rows] > 0 && [same_spans $band_spans $spans]} {
        lappend band_rows $y
        set band_spans [lmap a $band_spans b $spans {
            list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}]
        }]
        continue
    }
    if {[llength $band_rows] > 0} {
        lappend bands [list $band_rows $band_spans]
    }
    set band_rows [list $y]
    set band_spans $spans
}
lappend bands [list $band_rows $band_spans]

# Lay the grid over each band
# A band gets round(height / pitch) lines of clusters, and each free span on a
# line round(length / pitch) clusters, spaced evenly.
set sites {}
set row_step [expr {round($row_height * $dbu)}]
foreach band $bands {
    lassign $band ys spans
    set bottom [lindex $ys 0]
    set height [microns [expr {[lindex $ys end] + $row_step - $bottom}]]
    set lines [expr {round($height / $pitch)}]
    for {set line 0} {$line < $lines} {incr line} {
        set centre_y [expr {[microns $bottom] + ($line + 0.5) * $height / $lines}]
        foreach span $spans {
            lassign $span x1 x2
            set length [microns [expr {$x2 - $x1}]]
            set columns [expr {round($length / $pitch)}]
            for {set column 0} {$column < $columns} {incr column} {
                lappend sites [list [expr {[microns $x1] + ($column + 0.5) * $length / $columns}] $centre_y]
            }
        }
    }
}
puts "Laid [llength $sites] cluster sites on [llength $bands] bands of rows"

# Find the core reset and the scan enable
# The core reset is the test bypass mux after the core reset synchronizer, and
# the gated scan enable is the net on the BIST collar gates' test enables.
# Synthesis names the flop after its register and a suffix for its kind, so
# match the register name alone.
set sync "NULL"
foreach inst [$block getInsts] {
    if {[string match {u_clock_control.u_core_reset_sync.stage2_q$*} [$inst getName]]} {
        if {$sync ne "NULL"} {
            error "more than one core reset synchronizer second stage"
        }
        set sync $inst
    }
}
if {$sync eq "NULL"} {
    error "no core reset synchronizer"
}
set core_reset ""
foreach iterm [[[$sync findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
        set core_reset [[$inst findITerm X] getNet]
    }
}
if {$core_reset eq ""} {
    error "no test bypass mux after the core reset synchronizer"
}
set scan_enable ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_collar.u_gate_capture* [plain_name $inst]]} {
        set scan_enable [[$inst findITerm SCE] getNet]
        break
    }
}
if {$scan_enable eq ""} {
    error "no BIST collar gate shows the gated scan enable"
}
puts "Core reset [$core_reset getName], scan enable [$scan_enable getName]"

# Place one cluster
# The cells stand in rows above the site, each row starting on the site grid,
# and every input takes its tie cell: the flops' D and the inputs listed in
# spare_high_inputs take the high tie, the rest the low tie.
proc legal {x1 y1 x2 y2} {
    set spans [dict get $::row_spans $y1]
    foreach span $spans {
        if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

proc place_cluster {index centre_x centre_y} {
    global block db dbu spare_rows row_step rows_by_y site_width cluster_width row_height
    set name [format spare_%03d $index]
    set base [expr {round(($centre_y - 1.5 * $row_height) * $dbu)}]
    set ys [lsort -integer [dict keys $rows_by_y]]
    set best ""
    foreach y $ys {
        if {$best eq "" || abs($y - $base) < abs($best - $base)} {
            set best $y
        }
    }
    set first [lsearch -exact $ys $best]
    set row_ys [lrange $ys $first [expr {$first + [llength $spare_rows] - 1}]]
    if {[llength $row_ys] < [llength $spare_rows]} {
        return ""
    }
    set placements {}
    foreach kinds $spare_rows y $row_ys {
        set row [lindex [dict get $rows_by_y $y] 0]
        set origin [lindex [$row getOrigin] 0]
        set step [expr {round($site_width * $dbu)}]
        set x [expr {$origin + round((($centre_x - $cluster_width / 2) * $dbu - $origin) / double($step)) * $step}]
        foreach kind $kinds {
            set master [$db findMaster sg13g2_$kind]
            set width [$master getWidth]
            if {![legal $x $y [expr {$x + $width}] [expr {$y + $row_step}]]} {
                return ""
            }
            lappend placements [list $kind $master $x $y [$row getOrient]]
            incr x $width
        }
    }
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set cells {}
    set counts {}
    foreach placement $placements {
        lassign $placement kind master x y orientation
        dict incr counts $kind
        set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
        $inst setOrient $orientation
        $inst setLocation $x $y
        lappend cells $inst
    }
    foreach inst $cells {
        set kind [string range [[$inst getMaster] getName] 7 end]
        switch -glob -- $kind {
            tielo {
                [$inst findITerm L_LO] connect $low
            }
            tiehi {
                [$inst findITerm L_HI] connect $high
            }
            sdfrbp* {
                [$inst findITerm D] connect $low
                [$inst findITerm RESET_B] connect $::core_reset
                [$inst findITerm SCE] connect $::scan_enable
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        set pin [[$iterm getMTerm] getName]
                        $iterm connect [expr {"$kind/$pin" in $::spare_high_inputs ? $high : $low}]
                    }
                }
            }
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    foreach net [list $low $high] {
        $net setDoNotTouch 1
    }
    return $cells
}

# Insert the clusters
set index 0
set dropped 0
set kinds {}
foreach site $sites {
    lassign $site x y
    set cells [place_cluster $index $x $y]
    if {$cells eq ""} {
        puts [format "No room for a cluster at %.1f, %.1f um" $x $y]
        incr dropped
        continue
    }
    foreach inst $cells {
        dict incr kinds [[$inst getMaster] getName]
    }
    incr index
}
if {$dropped > 0} {
    error "$dropped cluster sites have no free rows"
}
set spare_cells [expr {$index * [llength [concat {*}$spare_rows]]}]
puts [format "Inserted %d spare clusters, %d cells, %.0f um2 (%.2f %% of the cell area)" \
    $index $spare_cells [expr {$index * $cluster_area}] [expr {100 * $index * $cluster_area / $cell_area}]]
dict for {kind number} $kinds {
    puts "  $kind\t$number"
}

# Write the spare list
set report [open $build/2_floorplan/spares.rpt w]
puts $report "# Spare cells as inserted"
puts $report "instance\tcell\tx_um\ty_um\torientation\tties"
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_\d+_(low|high)$} [$net getName]]} {
            lappend ties "[[$iterm getMTerm] getName]=[lindex [split [$net getName] _] end]"
        }
    }
    lassign [$inst getLocation] x y
    puts $report [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] [$inst getOrient] [join [lsort $ties] ,]]
}
close $report

report_design_area
write_db $build/2_floorplan/$top.odb
