# Open a stage database at both corners
source flow/settings.tcl
source flow/checks.tcl
source flow/legalize.tcl
source flow/reserve.tcl
set_thread_count $threads

# Read the views and the database
# The SRAMs have a typical view only, so the same file serves both corners.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $build/$previous_stage/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints as the flow times them
# Once the tree is built, the SDC takes its port budgets from the registers' mean arrival and every clock
# is propagated. Case analysis is lifted from scan_en and test_mode, and their trees get three core cycles,
# exactly as in flow/open.tcl.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
proc read_flow_constraints {} {
    read_constraints constraints/func.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    keep_eco_reserve
    set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
    set_max_delay [expr {3 * [get_property [get_clocks core_clk] period]}] -ignore_clock_latency \
        -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}
read_flow_constraints

# Keep cells out of repair
# Delay cells stay out of setup repair and are freed for hold repair alone.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use [concat $dont_use $delay_cells]

# Estimate wires
# Clock wires are estimated on met3 across and met4 upright, the layers they are routed on. With met3 for
# both, the 550 um from the clock pin up to the first row counted 45% more capacitance than on met4. Their
# resistance and capacitance are scaled by the detour that routed clock nets take.
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set tech [[ord::get_db] getTech]
set scene [sta::find_scene slow]
lassign [lmap name $clock_wire_layers {$tech findLayer $name}] across upright
set_wire_rc -clock \
    -h_resistance [expr {[est::layer_resistance $across $scene] * 1e-9 * $clock_wire_detour}] \
    -h_capacitance [expr {[est::layer_capacitance $across $scene] * 1e6 * $clock_wire_detour}] \
    -v_resistance [expr {[est::layer_resistance $upright $scene] * 1e-9 * $clock_wire_detour}] \
    -v_capacitance [expr {[est::layer_capacitance $upright $scene] * 1e6 * $clock_wire_detour}]

# Repair hold at both corners with the delay cells freed
proc repair_hold {margin args} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $::delay_cells
}

# Report setup and hold at each corner
proc report_corners {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
        puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
    }
}
