# Resolved constraints of one mode

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set mode $::env(FLOW_MODE)
set target $build/views/sdc/$mode.sdc
set_thread_count $threads

# Reasons of exceptions, case analysis and inner clocks
# Each entry gives the modes, a pattern on the written command and the reason
# that the mode's source in constraints/ gives for it. A command that no
# pattern matches stops the script.
set reasons {
    * {^set_case_analysis 0 \[get_ports \{test_mode\}\]}
    {test_mode low opens every group gate, selects reg_clk at the register-port mux, holds the scan enables low and switches the reset bypass off.}
    * {^set_case_analysis 1 \[get_ports \{test_mode\}\]}
    {test_mode high selects clk at the register-port mux, hands the group gates to their enable flops and turns the reset bypass on.}
    shift {^set_case_analysis 1 \[get_ports \{scan_en\}\]}
    {scan_en high holds the scan_en register in shift.}
    shift {^set_case_analysis 1 \[get_pins \{u_clock_control\.scan_enable_q[^/]*/Q\}\]}
    {The scan_en register loads the pin, which is high through the whole shift, once a period, so every SE pin stays high and only the chains are timed. The timer does not carry case analysis through a register, so its output is held here.}
    * {^set_case_analysis 1 \[get_ports \{(reg_)?rst_n\}\]}
    {The tester holds both reset pins high through shift and capture and tests the asynchronous resets with slow patterns of its own, so the reset bypass is not timed at speed.}
    func {^set_disable_timing -from \{A1\} -to \{X\} \[get_cells \{u_clock_control\.u_reg_clock_mux\.}
    {Stop clk at the register-port mux. The timer still passes a clock through the unselected input of a mux under case analysis, and clk would reach the register-port flops beside reg_clk.}
    func {^set_max_delay -ignore_clock_latency -from \[get_clocks \{(reg_)?clk\}\] -to \[get_clocks \{(reg_)?clk\}\]}
    {reg_clk and clk are asynchronous. The handshake crossings are bounded to one core period so that each synchronizer stays close to its source.}
    func {^set_false_path -hold -from \[get_clocks \{(reg_)?clk\}\] -to \[get_clocks \{(reg_)?clk\}\]}
    {reg_clk and clk are asynchronous, and hold has no meaning between unrelated clocks.}
    func {^set_max_delay -ignore_clock_latency -from \[list \[get_ports \{reg_rst_n\}\] \[get_ports \{rst_n\}\]\]}
    {With the reset bypass off, rst_n and reg_rst_n reach only the first and second stages of their reset synchronizers. The assertion path is bounded to one core period.}
    func {^set_false_path -hold -from \[list \[get_ports \{reg_rst_n\}\] \[get_ports \{rst_n\}\]\]}
    {Neither reset pin is clocked, so its paths have no hold check.}
    capture {^create_generated_clock -name group_clk[0-3] }
    {Every group gate passes the same clk pulse, in core cycle 0 of a period of four. The gates stay closed for a whole period after the last shift, so the shift-to-capture paths have at least 31 ns.}
    shift {^create_generated_clock -name group_clk[0-3] }
    {Each group gate passes one clk pulse in four, group g in core cycle g of the period, so group g rises at clk edge 2g+1 and again eight edges later.}
    {shift capture} {^create_generated_clock -name group_clk3_reg }
    {In test modes the register-port mux passes clk, and the register-port gate opens with group 3.}
}
set exception_commands {set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay
    set_multicycle_path create_generated_clock set_clock_groups set_clock_sense set_sense}

# Load the final layout at the slow and fast corners
# With both corners loaded, each port budget takes the register clock pin
# that lies nearest the mean arrival at both, so that one file serves both
# corners. Only the reference pins are taken from this session.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(FLOW_VIEW_DB)
read_corner_spef $build/final/$top.spef

# Read the mode with the tree built
# The port budgets take their reference pins from the extracted clock
# arrivals, so the parasitics are read first.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write every value resolved
file mkdir [file dirname $target]
write_sdc -digits 6 $target.raw

# Join continued lines into whole commands
set in [open $target.raw]
set commands {}
set command ""
while {[gets $in line] >= 0} {
    if {[string index $line end] eq "\\"} {
        append command [string trim [string range $line 0 end-1]] " "
        continue
    }
    append command [string trim $line]
    lappend commands $command
    set command ""
}
close $in

# Put each reason above its command
set out [open $target.new w]
puts $out "# Faujasite-LIC constraints, mode $mode"
puts $out "#"
puts $out "# Resolved from constraints/$mode.sdc on the final layout with the clock"
puts $out "# tree built. Port delays count from the register clock pin named by"
puts $out "# -reference_pin. Times are in ns and capacitances in pF."
set unreasoned {}
set annotated 0
foreach command $commands {
    if {[string match "# generated-by*" $command] || [string match "# libraries*" $command]} {
        continue
    }
    if {[regexp {^source |/opt/|at_mean_arrival} $command]} {
        error "views_sdc: $mode: written constraints still depend on a script: $command"
    }
    if {[lindex [split $command] 0] in $exception_commands} {
        set reason ""
        foreach {modes pattern text} $reasons {
            if {($modes eq "*" || $mode in $modes) && [regexp $pattern $command]} {
                set reason $text
                break
            }
        }
        if {$reason eq ""} {
            lappend unreasoned $command
        } else {
            set line "#"
            foreach word [split $reason] {
                if {[string length "$line $word"] > 78} {
                    puts $out $line
                    set line "#"
                }
                append line " " $word
            }
            puts $out $line
            incr annotated
        }
    }
    puts $out $command
}
close $out
if {[llength $unreasoned]} {
    file delete $target.new
    error "views_sdc: $mode: no reason for [llength $unreasoned] commands, such as [lindex $unreasoned 0]"
}
file rename -force $target.new $target
file delete $target.raw
puts "views_sdc: $mode: [llength $commands] commands, $annotated with reasons, in $target"
