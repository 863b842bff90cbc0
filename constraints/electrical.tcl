# Electrical environment and derates

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# OpenSTA takes an SDC slew limit only on the design, a clock or a port, so the SRAM address and mask pins
# (whose Liberty limit of 40 ps no cell meets at the slow corner) are held to this design limit.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAMs have a typical view only, so their delays are derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
