# Rule check of a metal fix's changed area

source flow/settings.tcl
set fix $::env(FIX_BUILD)
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $fix/spliced.def

# Check every net with its own rules over the area of the new wiring
# The router saw the held wires as fixed shapes; here every wire is a net's
# own, with its rule.
set stream [open $fix/check_box.txt]
set box [gets $stream]
close $stream
drt::check_drc -box $box -output_file $fix/check_drc.rpt
puts "fix_check: [llength [regexp -all -inline {violation type} [read [open $fix/check_drc.rpt]]]] violations in $box"

# Check the antenna rules on every net: a net moved aside from a pin of the
# fix may now reach a gate over a long stretch of Metal2 or Metal3
check_antennas -report_file $fix/check_antenna.rpt
set stream [open $fix/check_antenna.rpt]
puts "fix_check: [llength [regexp -all -inline -line {^Net: } [read $stream]]] nets break an antenna rule"
close $stream
