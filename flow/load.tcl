# Libraries and settings for every stage

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
