name,figure,value
faujasite,bench_line_cycles,12288
faujasite,bench_power_from_ns,96144
faujasite,bench_power_to_ns,1.44527e+06
faujasite,bench_shift_from_ns,6766
faujasite,bench_shift_to_ns,19375
faujasite,cell_area_um2,3.17151e+06
faujasite,core_area_um2,7.34911e+06
faujasite,die_area_um2,7.6191e+06
faujasite,excepted_endpoints,364
faujasite,exceptions,16
faujasite,hold_slack_ns,0.068279
faujasite,max_delays_ns,7.75
faujasite,period_ns,7.75
faujasite,power_mw,269.109
faujasite,setup_slack_ns,0.055528
faujasite,synth_cells,139455
faujasite,timed_endpoints,223514
faujasite,wire_length_um,1.28016e+07
