name,figure,value
aisle_demod,bench_idle_end_ns,34616
aisle_demod,bench_idle_start_ns,32616
aisle_demod,bench_scan_symbol_cycles,2336
aisle_demod,bench_symbol_cycles,805
aisle_demod,bench_workload_end_ns,27423
aisle_demod,bench_workload_start_ns,7678
aisle_demod,cell_area_um2,16598.6
aisle_demod,core_area_um2,59108.8
aisle_demod,die_area_um2,61236.8
aisle_demod,excepted_endpoints,1048
aisle_demod,exceptions,17
aisle_demod,hold_slack_ns,0.002521
aisle_demod,max_delays_ns,10.909
aisle_demod,period_ns,0.909
aisle_demod,power_mw,76.923
aisle_demod,setup_slack_ns,0.014034
aisle_demod,synth_cells,91941
aisle_demod,timed_endpoints,83006
aisle_demod,wire_length_um,762101
aisle_demod_eco,bench_idle_end_ns,34076
aisle_demod_eco,bench_idle_start_ns,32076
aisle_demod_eco,bench_scan_symbol_cycles,2336
aisle_demod_eco,bench_symbol_cycles,804
aisle_demod_eco,bench_workload_end_ns,27169
aisle_demod_eco,bench_workload_start_ns,7426
aisle_demod_eco,cell_area_um2,17140.8
aisle_demod_eco,core_area_um2,59108.8
aisle_demod_eco,die_area_um2,61236.8
aisle_demod_eco,excepted_endpoints,1050
aisle_demod_eco,exceptions,17
aisle_demod_eco,hold_slack_ns,0.005526
aisle_demod_eco,max_delays_ns,10.909
aisle_demod_eco,period_ns,0.909
aisle_demod_eco,power_mw,77.3415
aisle_demod_eco,setup_slack_ns,0.003646
aisle_demod_eco,synth_cells,90840
aisle_demod_eco,timed_endpoints,82068
aisle_demod_eco,wire_length_um,792333
