# Detailed placement
set previous_stage global_place
source flow/open.tcl
set out $build/detail_place
file mkdir $out

# Legalize
# Repair puts buffers beside the SRAMs' outer pins, where the keep-outs leave no row for up to 440 um, so
# legalization may carry a cell that far.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {2000 600}
optimize_mirroring

# Repair setup on the legal placement
# Clocks are still ideal here, so this round only removes what placement and sizing left, and only on the
# worst tenth of the failing endpoints.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_utilization 85
detailed_placement -max_displacement {2000 600}
check_placement -verbose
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
    check_power_grid -net $net_name
}
write_db $out/$top.odb
