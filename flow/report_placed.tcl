# Placed timing and congestion
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "detail_place"}]
read_db $build/$stage/$top.odb
set out $build/$stage
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer $signal_wire_layer
set_wire_rc -clock -layer met3
estimate_parasitics -placement

# Summary in the functional mode at the slow corner
puts "report: functional mode, ss_100C_1v60, ideal clocks, placement parasitics"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Worst paths
set fields {-fields {slew cap fanout} -digits 3}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 {*}$fields > $out/worst_paths.txt

# Bank read data into the update registers
set banks [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *u_model*u_bank*]
set read_data [get_pins -of_objects $banks -filter "direction == output"]
puts "report: worst path from bank read data"
report_checks -path_delay max -through $read_data {*}$fields

# Coding lane loops
foreach lane {u_lane0 u_lane1} {
    set registers {}
    foreach cell [all_registers -cells] {
        if {[string match "*${lane}/*" [get_full_name $cell]]} {
            lappend registers $cell
        }
    }
    puts "report: worst path into $lane registers"
    report_checks -path_delay max -path_group core_clk -to $registers {*}$fields
}

# Global route trial
if {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer share} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
    estimate_parasitics -global_routing
    puts "report: after global routing"
    report_worst_slack -max -digits 3
    report_tns -digits 3
}
