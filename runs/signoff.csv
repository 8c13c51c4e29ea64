name,figure,value
faujasite,bench_line_cycles,12288
faujasite,bench_power_from_ns,96144
faujasite,bench_power_to_ns,1.44527e+06
faujasite,bench_shift_from_ns,8564
faujasite,bench_shift_to_ns,21173
faujasite,cell_area_um2,3.17771e+06
faujasite,core_area_um2,7.2547e+06
faujasite,die_area_um2,7.52608e+06
faujasite,excepted_endpoints,370
faujasite,exceptions,16
faujasite,hold_slack_ns,0.071572
faujasite,max_delays_ns,7.75
faujasite,period_ns,7.75
faujasite,power_mw,175.951
faujasite,setup_slack_ns,0.459778
faujasite,synth_cells,105404
faujasite,timed_endpoints,253491
faujasite,wire_length_um,9.37612e+06
faujasite-eco,bench_line_cycles,12288
faujasite-eco,bench_power_from_ns,96144
faujasite-eco,bench_power_to_ns,1.44527e+06
faujasite-eco,bench_shift_from_ns,6766
faujasite-eco,bench_shift_to_ns,19375
faujasite-eco,cell_area_um2,2.92625e+06
faujasite-eco,core_area_um2,6.91744e+06
faujasite-eco,die_area_um2,7.17778e+06
faujasite-eco,excepted_endpoints,352
faujasite-eco,exceptions,16
faujasite-eco,hold_slack_ns,0.103684
faujasite-eco,max_delays_ns,7.75
faujasite-eco,period_ns,7.75
faujasite-eco,power_mw,168.682
faujasite-eco,setup_slack_ns,0.103391
faujasite-eco,synth_cells,97290
faujasite-eco,timed_endpoints,236691
faujasite-eco,wire_length_um,8.12927e+06
