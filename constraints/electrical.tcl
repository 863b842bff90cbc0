# Electrical environment and derates

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM address and mask pins carry a Liberty limit of 40 ps that no cell meets at the slow corner, so
# sign-off holds them to this design limit, the cell library's own. The flow reads the SRAM Liberty without
# the 40 ps lines, so those pins fall to the SRAM library's default of 0.5 ns during repair. A design limit of
# 0.75 ns made repair insert about 4,700 buffers after placement, which left the rows 72% full.
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derate
# The SRAMs have a typical view only, so their delays are derated by 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
