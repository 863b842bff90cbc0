# Open a stage database
source flow/settings.tcl
source flow/checks.tcl
source flow/legalize.tcl
set_thread_count $threads

# Read the views and the database
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build/$previous_stage/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints
# Case analysis is lifted from scan_en and test_mode, so that repair covers the shift paths and the reset
# bypass as well, which the shift mode times at a longer period.
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Give the scan controls' own fanout trees three core cycles
# Both modes of the SDC hold scan_en and test_mode by case analysis, so sign-off never times paths from them;
# freeing them above is meant for the paths that they select. Their trees span the block and settle between
# shift and capture, which the tester spaces by several cycles, so a multicycle keeps them bounded without
# driving repair across the die.
set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
# The bound on paths from the core clock into the ring domain would override that multicycle at the ring
# domain's scan flops, so the same three core cycles are given there.
set_max_delay [expr {3 * [get_property [get_clocks core_clk] period]}] -ignore_clock_latency \
    -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# Keep cells out of repair
# Delay cells are left for hold repair after the clock tree, since the resizer otherwise takes them as
# small buffers.
set_dont_use [concat $dont_use sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*]

# Estimate wires
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer met3
