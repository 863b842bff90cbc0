# Global routing
set ::clock_tree_built 1
set previous_stage cts
source flow/open_corners.tcl
set out $build/global_route
file mkdir $out

# Route
# The layer adjustments are set here only, since the global placer reads them too and inflates cells by
# them. Routing goes on past overflow, so that the congestion can be seen and reported. Ten rounds of
# rip-up and reroute are allowed: on placement 9 the fifty of the default left 18,290 of overflow and moved
# the setup WNS from -3.1 ns after five rounds to -13.9 ns through detours.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_corners global_route

# Repair antennas
# Timing is not repaired on global-route parasitics here: on placement 9 repair_design made no progress in
# 45 minutes. Setup and hold are repaired after detailed routing on extracted parasitics instead.
# Two rounds only: on placement 9 they put in 8,897 diodes for 1,414 nets, and the third round no longer
# found room to legalize them (DPL-0036). What remains is repaired on the routed wires.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
global_connect

# Report
estimate_parasitics -global_routing
report_design_area
report_corners global_route

# Check and save
check_macros
check_supplies
check_constrained
write_db $out/$top.odb
