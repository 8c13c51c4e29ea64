# Setup slack at each bit of the loss count, one corner and mode
#
# Used to order the metal fix's spares by need (eco/patch_gates.tsv). The
# parasitics are the open extractor's, as in flow/open_extract.tcl, so the
# figures are estimates: on long nets they read up to 0.3 ns from sign-off's.
#   FLOW_CORNER=slow PATH_DEF=build/faujasite/final/faujasite.def PATH_SDC=constraints/func.sdc PATH_WORK=build/slack_by_bit \
#       openroad -exit -no_splash -threads 2 scripts/slack_by_bit.tcl

source flow/settings.tcl
source flow/signoff_libs.tcl
set corner $::env(FLOW_CORNER)
set_thread_count 2
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs typ $typ_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_def $::env(PATH_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
file mkdir $::env(PATH_WORK)
write_spef $::env(PATH_WORK)/nominal.spef
read_spef [corner_spef $::env(PATH_WORK)/nominal.spef $corner]
set ::clock_tree_built 1
read_sdc $::env(PATH_SDC)

set count 0
for {set bit 0} {$bit < 16} {incr bit} {
    set pin [get_pins -quiet "u_register_block.lost_count_q\\\[$bit\\\]\$_DFF_PP0_/D"]
    if {[llength $pin] != 1} {
        error "slack_by_bit: no D pin for bit $bit"
    }
    set worst ""
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "slack_by_bit: bit $bit is not timed"
    }
    puts [format "bit\t%d\t%.3f" $bit $worst]
    incr count
}
puts "slack_by_bit: $count bits"
