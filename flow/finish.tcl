# Fill and final database
set previous_stage closure
source flow/open.tcl
set out $build/route
file mkdir $out

# Fill the rows
# The filler placer takes the widest cell that fits, so decap fills every gap of three sites or more and the
# two filler cells the rest. The decap cells are class CORE here, not CORE SPACER, so remove_fillers leaves
# them in place; remove them by master before an ECO.
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Count the fill
set decaps 0
set fillers 0
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        sky130_fd_sc_hd__decap_* {incr decaps}
        sky130_fd_sc_hd__fill_* {incr fillers}
    }
}
puts "finish: $decaps decap and $fillers filler cells placed"

# Connect and check
global_connect
check_placement -verbose
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out/power_grid_$net.rpt
    puts "finish: the $net grid reaches every supply pin"
}
report_design_area

# Write the netlists
# The plain netlist, for simulation and timing, leaves out the cells without logic. The netlist with supplies
# keeps every cell that holds devices, for LVS.
set physical_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*}
write_verilog -remove_cells $physical_cells $out/$top.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $out/${top}_power.v

# Save
# The database is written last, since make takes it for the sign of a finished stage.
write_def $out/$top.def
write_db $out/$top.odb
