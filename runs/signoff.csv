name,figure,value
rans_enc,bench_symbols_per_lane_cycle,0.7294
rans_enc,cell_area_um2,284293
rans_enc,core_area_um2,4.05711e+06
rans_enc,die_area_um2,4.30774e+06
rans_enc,excepted_endpoints,1296
rans_enc,exceptions,12
rans_enc,hold_slack_ns,0.045243
rans_enc,max_delays_ns,63.333
rans_enc,period_ns,13.333
rans_enc,power_mw,127.65
rans_enc,setup_slack_ns,0.121802
rans_enc,synth_cells,33872
rans_enc,timed_endpoints,13064
rans_enc,wire_length_um,2.69189e+06
rans_enc-eco,bench_symbols_per_lane_cycle,0.7294
rans_enc-eco,cell_area_um2,286215
rans_enc-eco,core_area_um2,4.05711e+06
rans_enc-eco,die_area_um2,4.30774e+06
rans_enc-eco,eco_cells_added_moved,292
rans_enc-eco,eco_cells_removed,67
rans_enc-eco,eco_cells_resized,18
rans_enc-eco,excepted_endpoints,1296
rans_enc-eco,exceptions,12
rans_enc-eco,hold_slack_ns,0.045307
rans_enc-eco,max_delays_ns,63.333
rans_enc-eco,period_ns,13.333
rans_enc-eco,power_mw,128.089
rans_enc-eco,setup_slack_ns,0.048436
rans_enc-eco,synth_cells,32730
rans_enc-eco,timed_endpoints,13064
rans_enc-eco,wire_length_um,2.71314e+06
