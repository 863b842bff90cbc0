# ECO setup and electrical check
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# Read the slow corner and the database
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(ECO_CHECK_DB)

# Read the constraints as the ECO stage times them
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
set_max_delay [expr {3 * [get_property [get_clocks core_clk] period]}] -ignore_clock_latency \
    -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# Extract the wires and report the worst setup slack
set spef [file rootname $::env(ECO_CHECK_DB)]_slow.spef
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $spef
read_spef $spef
report_parasitic_annotation
puts [format "eco_check: slow setup WNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Count the slew and capacitance violations
report_check_types -max_slew -max_capacitance -violators
puts "eco_check: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
