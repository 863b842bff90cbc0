# Global routing
set ::clock_tree_built 1
set previous_stage cts
source flow/open_corners.tcl
source flow/antennas.tcl
set out $build/global_route
file mkdir $out

# Route
# Routing goes on past overflow, so that the congestion can be seen and reported. Ten rounds of
# rip-up and reroute are allowed: on placement 9 the fifty of the default left 18,290 of overflow and moved
# the setup WNS from -3.1 ns after five rounds to -13.9 ns through detours.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
proc route_globally {} {
    global_route -allow_congestion -congestion_iterations 10 -verbose \
        -congestion_report_file $::out/congestion.rpt
    estimate_parasitics -global_routing
}
source flow/clock_tree.tcl
route_globally
report_corners "global_route: first route"

# Repair on global-route parasitics, then route again
# The placement estimate misses the detours around the lanes' fences, so weak gates are left driving long
# routed wires (a nor2_1 into 0.32 pF on placement 13). Repair runs without incremental routing: with it,
# repair_design made no progress in 45 minutes on placement 9, and without it took three minutes on
# placement 13. One round only: on placement 13 with the new tree a second round, with hold repair, no
# longer found room to legalize (DPL-0036), and each round raised the overflow (1,595, 3,690, 5,695). Placement
# 30 used 35% of the routing capacity after its first round, so it takes a second. Hold is repaired after
# detailed routing. The clock tree stays locked while the cells around it are legalized.
proc repair_and_route {label} {
    repair_design
    repair_timing -setup -max_utilization 85 -repair_tns 20
    set tree_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[tree_cell $inst] || [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
            lappend tree_cells $inst
            $inst setPlacementStatus LOCKED
        }
    }
    legalize
    foreach inst $tree_cells {
        $inst setPlacementStatus PLACED
    }
    route_globally
    report_corners "global_route: $label"
}
foreach round {1 2} {
    repair_and_route "repair round $round"
}

# Put diodes beside the gates over the antenna ratio
# Most violations are met3 runs into a gate whose driver is reached only through met4. One or two diodes
# beside each such gate, with every other cell locked, cost no placement change, and the router then routes
# them with the rest. repair_antennas here put 4,408 diodes (4% of the cells) on placement 30 and 3,910 on
# placement 35, which slowed the detailed route from 3 violations after 19 iterations to 501. What the
# routed wires still break is repaired after detailed routing (flow/antenna.tcl).
global_route -start_incremental
check_antennas -report_file $out/antennas_before.rpt
insert_gate_diodes $out/antennas_before.rpt "global_route: antennas"
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
global_connect

# Tune the tree's padding on the final route
# The detailed router follows these routes closely (the spokes of placement 34 held 1.04 times the
# capacitance of their saved global routes, with a spread of 7%), while each new global route moves a spoke by
# up to 0.2 ns. The padding cell next to each spoke, bank spoke and SRAM pin buffer is therefore swapped in
# place, or taken out, towards the latest spoke without padding, or the SRAM pin's plan, and nothing is routed
# again.
estimate_parasitics -global_routing
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
        lappend arrivals [clock_arrival $pin slow]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target 0.0
foreach iterm [level_inputs clock_spoke] {
    if {[pad_ahead $iterm] eq ""} {
        set target [expr {max($target, [latest_arrival $iterm])}]
    }
}
set swaps 0
foreach iterm [level_inputs clock_spoke] {
    incr swaps [tune_padding $iterm [expr {$target - [latest_arrival $iterm]}]]
}
foreach iterm [level_inputs clock_bank] {
    set planned [expr {$mean - [dict get $bank_clock_advance slow]}]
    incr swaps [tune_padding $iterm [expr {$planned - [latest_arrival $iterm 1]}]]
}
estimate_parasitics -global_routing
sta::worst_slack_cmd max
foreach iterm [level_inputs clock_sram] {
    set sram [[lindex [net_loads [[[$iterm getInst] findITerm X] getNet]] 0] getInst]
    set planned $mean
    if {[string match $bank_instances [$sram getName]]} {
        set planned [expr {$mean - [dict get $bank_clock_advance slow]}]
    }
    incr swaps [tune_padding $iterm [expr {$planned - [latest_arrival $iterm 1]}]]
}
puts [format "global_route: %d padding cells swapped towards %.3f ns at ss" $swaps $target]

# Report
estimate_parasitics -global_routing
report_design_area
report_corners global_route

# Check and save
check_macros
check_supplies
check_constrained
write_db $out/$top.odb
