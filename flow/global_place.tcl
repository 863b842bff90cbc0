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

# Give every tie load a tie cell of its own beside it
# Synthesis leaves one tie cell for each constant, and on placement 34 one conb_1 drove 25 pins over
# 2,392 x 1,490 um, among them bank 2's web0 at 2.29 ns of slew.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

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
