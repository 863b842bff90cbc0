name,figure,value
rans_enc,bench_symbols_per_lane_cycle,0.7294
rans_enc,cell_area_um2,282522
rans_enc,core_area_um2,3.78577e+06
rans_enc,die_area_um2,4.02787e+06
rans_enc,excepted_endpoints,1480
rans_enc,exceptions,12
rans_enc,hold_slack_ns,0.041108
rans_enc,max_delays_ns,63.333
rans_enc,period_ns,13.333
rans_enc,power_mw,135.294
rans_enc,setup_slack_ns,-10.5519
rans_enc,synth_cells,32630
rans_enc,timed_endpoints,13064
rans_enc,wire_length_um,3.58736e+06
