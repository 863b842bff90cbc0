# Global routing
set ::clock_tree_built 1
set previous_stage cts
source flow/open_corners.tcl
set out $build/global_route
file mkdir $out

# Route
# The layer adjustments are set here only, since the global placer reads them too and inflates cells by
# them. Routing goes on past overflow, so that the congestion can be seen and reported.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_corners "global_route: before repair"

# Repair slew, capacitance, setup and hold on the routed wires
repair_design
repair_timing -setup -max_utilization 85
repair_hold 0.1

# Legalize and route the changed nets
global_route -start_incremental
legalize
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $out/congestion_repair.rpt
check_placement -verbose

# Repair antennas
# This comes after timing repair, so that no later move breaks the repaired nets again.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
global_connect

# Report timing
estimate_parasitics -global_routing
report_design_area
report_corners global_route

# Check and save
check_macros
check_supplies
check_constrained
write_db $out/$top.odb
