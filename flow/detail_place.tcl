# Detailed placement
set previous_stage global_place
source flow/open.tcl
set out $build/detail_place
file mkdir $out

# Legalize
legalize
optimize_mirroring

# Repair setup on the legal placement
# Clocks are still ideal here, so this round only removes what placement and sizing left, and only on the
# worst tenth of the failing endpoints.
estimate_parasitics -placement
repair_timing -setup -repair_tns 10 -max_utilization 85
legalize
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
