name,figure,value
rans_enc,bench_symbols_per_lane_cycle,0.7294
rans_enc,cell_area_um2,281649
rans_enc,core_area_um2,3.79217e+06
rans_enc,die_area_um2,4.03443e+06
rans_enc,excepted_endpoints,1440
rans_enc,exceptions,12
rans_enc,hold_slack_ns,-0.370439
rans_enc,max_delays_ns,63.333
rans_enc,period_ns,13.333
rans_enc,power_mw,133.757
rans_enc,setup_slack_ns,-8.83629
rans_enc,synth_cells,32630
rans_enc,timed_endpoints,13064
rans_enc,wire_length_um,3.87671e+06
