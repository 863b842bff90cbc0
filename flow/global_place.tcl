# Global placement
set previous_stage grid
source flow/open.tcl
set out $build/global_place
file mkdir $out

# Place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density

# Stitch the scan chains
source flow/stitch.tcl

# Buffer ports and repair slew, capacitance and fanout
# The parasitics are estimated afresh first, since the timing-driven placer leaves them from its last
# virtual repair and repair_design then sees only a few of the violations.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Check and save
check_macros
check_supplies
check_constrained
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
write_db $out/$top.odb
