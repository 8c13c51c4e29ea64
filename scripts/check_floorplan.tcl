# Floorplan and scan check

source flow/settings.tcl
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc plain_name {object} {
    return [string map {\\ ""} [$object getName]]
}

# Read the layout
foreach name {FLOW_DEF FLOW_PLACED_DEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL missing input $name"
        exit 2
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL no design in $::env(FLOW_DEF)"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "Die %.1f x %.1f um" $die_width $die_height]

# Check outline
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $aspect_ratio - 1) > 0.01} {
    fail [format "aspect ratio %.3f, not %.2f" $aspect $aspect_ratio]
} else {
    pass [format "aspect ratio %.3f" $aspect]
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Check utilization at placement
# The outline target counts the design before the clock tree, so the figure
# comes from the placed DEF, also where FLOW_DEF is routed.
set db [ord::get_db]
set master_kinds {}
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set unknown_masters {}
set placed [open $::env(FLOW_PLACED_DEF)]
set inside 0
while {[gets $placed line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        continue
    }
    if {![dict exists $master_kinds $master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            dict set unknown_masters $master_name 1
            continue
        }
        set kind [expr {[$master isBlock] ? "macro" : [$master isFiller] ? "fill" : "cell"}]
        dict set master_kinds $master_name [list $kind [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]]
    }
    lassign [dict get $master_kinds $master_name] kind area
    if {$kind eq "macro"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$kind eq "cell"} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_* $name]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
close $placed
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
if {[dict size $unknown_masters] > 0} {
    puts "FAIL cannot measure utilization: no LEF for [join [lrange [dict keys $unknown_masters] 0 4] {, }] in $::env(FLOW_PLACED_DEF)"
    exit 2
}
if {$cell_area == 0 || $core_area == 0} {
    puts "FAIL cannot measure utilization: no placed cells in $::env(FLOW_PLACED_DEF) or no core"
    exit 2
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Placed cells %.0f um2 (spares %.0f um2), macros %.0f um2, core %.0f um2" \
    $cell_area $spare_area $macro_area $core_area]

# Accept half a point either side of the target
set utilization_band 0.005
set lowest [expr {$target_utilization - $utilization_band}]
set highest [expr {$target_utilization + $utilization_band}]
set message [format "placed utilization %.2f %%, band %.1f to %.1f %%" \
    [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
if {$utilization < $lowest || $utilization > $highest} {
    fail $message
} else {
    pass $message
}

# Check macro rows and orientations
set lane_macros {}
foreach inst $macros {
    if {![regexp {^u_lane\[(\d+)\]\.u_unit\.(.+)\.u_ram\.u_macro$} [plain_name $inst] -> lane unit]} {
        fail "macro [plain_name $inst] is not in a lane"
        continue
    }
    dict set lane_macros $lane $unit $inst
}
set lane_count [dict size $lane_macros]
set previous_bottom ""
set index 0
foreach row [dict get $macro_rows $lane_count] {
    lassign $row lane patterns
    set orientation [expr {$index % 2 == 0 ? "MX" : "R0"}]
    set expected {}
    foreach pattern $patterns {
        foreach unit [lsort -dictionary [dict keys [dict get $lane_macros $lane] $pattern]] {
            lappend expected [dict get $lane_macros $lane $unit]
        }
    }
    set members [lmap inst $expected {list [[$inst getBBox] xMin] $inst}]
    set found [lmap entry [lsort -integer -index 0 $members] {lindex $entry 1}]
    if {$found ne $expected || [llength $expected] == 0} {
        fail "row $index does not run [join $patterns {, }] of lane $lane from west to east"
    }
    set pin_edges {}
    set top 0
    set bottom ""
    foreach inst $expected {
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} {
            fail "[plain_name $inst] is [$inst getOrient], not $orientation"
        }
        lappend pin_edges [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
        set top [expr {max($top, [$box yMax])}]
        set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
    }
    if {[llength [lsort -unique $pin_edges]] != 1} {
        fail "row $index macros do not line up on their pin edge"
    }
    if {$previous_bottom ne "" && $top > $previous_bottom} {
        fail "row $index is not south of row [expr {$index - 1}]"
    }
    set previous_bottom $bottom
    pass "row $index: lane $lane, [llength $expected] macros, $orientation"
    incr index
}

# Check keep-outs
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[plain_name $inst] lies in the keep-out of [plain_name $macro]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $macro_halo um of a macro"
} else {
    fail "$intruders cells in macro keep-outs"
}

# Check spare cells
# Each spare must stand FIXED on a row, clear of blockages, macro keep-outs
# and fences.
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list "fence [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list "keep-out of [plain_name $macro]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set spare_count 0
set spare_faults 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    incr spare_count
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "is [$inst getPlacementStatus], not FIXED"
    }
    set on_row 0
    if {[dict exists $row_spans [$box yMin]]} {
        foreach span [dict get $row_spans [$box yMin]] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        lappend faults "stands on no row"
    }
    foreach keepout $keepouts {
        lassign $keepout what x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            lappend faults "lies in the $what"
        }
    }
    if {[llength $faults] > 0} {
        incr spare_faults
        if {$spare_faults <= 5} {
            fail "spare [$inst getName] [join $faults {, }]"
        }
    }
}
if {$spare_count == 0} {
    fail "no spare cells"
} elseif {$spare_faults > 0} {
    fail "$spare_faults of $spare_count spare cells misplaced"
} else {
    pass "$spare_count spare cells FIXED on rows, clear of blockages, keep-outs and fences"
}

# Check pin edges
set die_centre [expr {[$die xMax] / 2.0}]
set centre_pins {clk rst_n reg_clk reg_rst_n test_mode}
set pin_faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "pin $name on $layer"
                incr pin_faults
            }
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } else {
                set edge north
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {$name in $centre_pins} {
                set wanted [expr {$edge eq "south" && abs($x - $die_centre) < 100 * $dbu}]
            } elseif {[string match pix_* $name]} {
                set wanted [expr {$edge eq "west"}]
            } elseif {[string match out_* $name]} {
                set wanted [expr {$edge eq "east"}]
            } elseif {[string match reg_* $name]} {
                set wanted [expr {$edge eq "south" && $x < $die_centre}]
            } elseif {[string match scan_* $name] || [string match bist_* $name]} {
                set wanted [expr {$edge eq "south" && $x > $die_centre}]
            } else {
                set wanted 0
            }
            if {!$wanted} {
                fail "pin $name on the $edge edge at x [expr {$x / $dbu}]"
                incr pin_faults
            }
        }
    }
}
if {$pin_faults == 0} {
    pass "signal pins on their edges, Metal2 to Metal5"
}

# Check supply taps
foreach rail {VDD VSS} {
    set bterm [$block findBTerm $rail]
    if {$bterm eq "NULL"} {
        fail "no $rail pin"
        continue
    }
    set taps {north {} south {}}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $strap_layer} {
                fail "$rail tap on [[$box getTechLayer] getName]"
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die xMax]}]
            if {[$box yMax] >= [$die yMax]} {
                dict lappend taps north $x
            } elseif {[$box yMin] <= [$die yMin]} {
                dict lappend taps south $x
            } else {
                fail "$rail tap away from the north and south edges"
            }
        }
    }
    foreach edge {north south} {
        set positions [lsort -real [dict get $taps $edge]]
        if {[llength $positions] != 3} {
            fail "$rail has [llength $positions] taps on the $edge edge"
            continue
        }
        foreach position $positions wanted {0.1667 0.5 0.8333} {
            if {abs($position - $wanted) > 0.03} {
                fail [format "%s tap on the %s edge at %.3f W, not %.3f W" $rail $edge $position $wanted]
            }
        }
    }
    pass "$rail taps: [llength [dict get $taps north]] north, [llength [dict get $taps south]] south"
}

# Check layers in the DEF
set section ""
set high_signals 0
set top_supply 0
set def [open $::env(FLOW_DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS|PINS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (SPECIALNETS|NETS|PINS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "NETS" && [regexp {(ROUTED|NEW|FIXED|COVER) (TopMetal1|TopMetal2)} $line]} {
        incr high_signals
    }
    if {$section ne "" && [string match *TopMetal2* $line]} {
        incr top_supply
    }
}
close $def
if {$high_signals > 0} {
    fail "$high_signals signal wires above Metal5"
} else {
    pass "no signal wire above Metal5"
}
if {$top_supply > 0} {
    fail "$top_supply shapes on TopMetal2"
} else {
    pass "nothing on TopMetal2"
}

# Trace each register clock to its group gate
set gate_groups {}
foreach {gate group} $group_gates {
    dict set gate_groups $gate $group
}
set net_groups {}
proc clock_group {net} {
    global net_groups gate_groups
    if {[dict exists $net_groups [$net getName]]} {
        return [dict get $net_groups [$net getName]]
    }
    set group -1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        dict for {gate gate_group} $gate_groups {
            if {[string match $gate.* [plain_name $inst]]} {
                set group $gate_group
            }
        }
        set master [[$inst getMaster] getName]
        set input ""
        if {$group >= 0} {
        } elseif {[string match *lgcp* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {_(buf|inv)_\d+$} $master]} {
            set input [$inst findITerm A]
        }
        if {$input ne "" && [$input getNet] ne "NULL"} {
            set group [clock_group [$input getNet]]
        }
    }
    dict set net_groups [$net getName] $group
    return $group
}

# Follow a scan net through buffers to its next scan input
proc next_scan_load {net} {
    global scan_flop
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master eq $scan_flop && $pin eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
            # Hold repair puts delay cells into the chains of a routed layout
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [next_scan_load [$output getNet]]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Check scan chains and groups
set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        incr scan_count
    }
}
set chained 0
set group_counts {}
set chain_count [expr {4 * $chains_per_group}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set group [expr {$chain / $chains_per_group}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no scan_in\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set crossed 0
    set end ""
    while {1} {
        set loads [next_scan_load $net]
        if {[llength $loads] != 1} {
            fail "chain $chain forks or breaks after $length registers"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set end $load
            break
        }
        incr length
        if {[clock_group [[$load findITerm CLK] getNet]] != $group} {
            incr crossed
        }
        set net [[$load findITerm Q] getNet]
        if {$length > $scan_count} {
            fail "chain $chain loops"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end'"
    }
    if {$crossed > 0} {
        fail "chain $chain holds $crossed registers of other groups"
    }
    dict incr group_counts $group $length
    incr chained $length
}
if {$chained != $scan_count} {
    fail "$chained of $scan_count scan registers are in chains"
} else {
    pass "$chain_count chains hold all $scan_count scan registers"
}
set counts [dict values $group_counts]
if {[llength $counts] == 4} {
    set spread [expr {double([tcl::mathfunc::max {*}$counts]) / [tcl::mathfunc::min {*}$counts] - 1}]
    set message [format "group counts %s, spread %.1f %%" [join $counts {, }] [expr {100 * $spread}]]
    if {$spread > $group_spread_limit} {
        fail $message
    } else {
        pass $message
    }
} else {
    fail "[llength $counts] scan groups, not 4"
}

# Report the verdict
if {$failures > 0} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
exit 0
