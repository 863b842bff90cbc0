name,figure,value
rans_enc,bench_symbols_per_lane_cycle,0.7294
rans_enc,cell_area_um2,263503
rans_enc,core_area_um2,4.05711e+06
rans_enc,die_area_um2,4.30774e+06
rans_enc,excepted_endpoints,1504
rans_enc,exceptions,12
rans_enc,hold_slack_ns,0.048944
rans_enc,max_delays_ns,63.333
rans_enc,period_ns,13.333
rans_enc,power_mw,126.23
rans_enc,setup_slack_ns,-0.064931
rans_enc,synth_cells,32630
rans_enc,timed_endpoints,13064
rans_enc,wire_length_um,2.58051e+06
