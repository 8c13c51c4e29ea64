# Scan flop swap

source flow/load.tcl
read_db $build/2_floorplan/floorplan.odb
read_sdc $sdc_file

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc is_register {inst} {
    set lib_cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {$lib_cell ne "" && [get_property $lib_cell is_sequential] && ![string match *lgcp* [get_name $lib_cell]]}]
}

# Find the registered scan enable
# The scan_en pin reaches exactly one register in u_clock_control through its load logic,
# and that register's output drives every SE pin.
set frontier [list [[$block findBTerm scan_en] getNet]]
set seen {}
set scan_en_register ""
for {set depth 0} {$depth < 6 && $scan_en_register eq ""} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            if {[is_register $inst]} {
                if {[string match u_clock_control.* [plain_name $inst]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
                    set scan_en_register $inst
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set frontier $next
}
if {$scan_en_register eq ""} {
    error "no register in u_clock_control takes scan_en"
}
# Take the scan enable after its gate with test_mode
# The register's output is ANDed with test_mode, so that test_mode low holds
# every SE pin low in func. The BIST collar gates of the RTL take that gated net
# on their SCE pins, so take it from them rather than from the register.
set scan_enable_net ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match *u_collar.u_gate_capture* [plain_name $inst]]} {
        set scan_enable_net [[$inst findITerm SCE] getNet]
        break
    }
}
if {$scan_enable_net eq "" || $scan_enable_net eq "NULL"} {
    error "no BIST collar gate shows the gated scan enable net"
}
set register_net [[$scan_en_register findITerm Q] getNet]
if {[$scan_enable_net getName] eq [$register_net getName]} {
    error "the scan enable net is the register's own output, not gated by test_mode"
}
puts "Scan enable register [plain_name $scan_en_register], gated net [$scan_enable_net getName]"

# Hold the functional clock gates open in shift
# Synthesis ties the test enable of each gate it infers low. Each one now takes
# the gated scan enable, as the collar gates do, so that shift passes every
# pulse of the group gate and capture clocks only the banks whose enable is high.
set functional_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    if {[$test_pin getNet] eq $scan_enable_net} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr functional_gates
}
puts "Connected the test enable of $functional_gates functional clock gates"

# Sort registers into swapped and kept
set swap {}
set kept {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set name [plain_name $inst]
    if {$inst eq $scan_en_register} {
        lappend kept [list $name "scan enable register, must hold its value through the shift period"]
    } elseif {[string match *u_clock_control.*reset_sync* $name]} {
        lappend kept [list $name "reset synchronizer, bypassed in the test modes"]
    } elseif {[string match u_clock_control.* $name]} {
        lappend kept [list $name "test control, clocks the scan groups during shift"]
    } else {
        lappend swap $inst
    }
}

# Swap each functional register
foreach inst $swap {
    set name [$inst getName]
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    [$new findITerm SCE] connect $scan_enable_net
}
puts "Swapped [llength $swap] registers to $scan_flop, kept [llength $kept] out of the chains"

# Report the registers kept out
set report [open $build/2_floorplan/scan_exclusions.rpt w]
puts $report "# Registers kept out of the scan chains"
puts $report "# register\treason"
foreach entry [lsort -index 0 $kept] {
    puts $report [join $entry \t]
}
close $report

report_design_area
write_db $build/2_floorplan/swapped.odb
