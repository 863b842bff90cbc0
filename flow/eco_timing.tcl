# ECO timing report
source flow/settings.tcl
set_thread_count $threads
set database $::env(TIMING_DB)
set parasitics $::env(TIMING_SPEF)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : [file tail [file dirname $database]]}]

# Read both corners
# The SRAMs have a typical view only, so the same file serves both corners.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $database

foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$corner.spef
}
report_parasitic_annotation

# Read the mode as sign-off times it
# Unlike the flow, case analysis on scan_en and test_mode stays in force. The port delays are taken from the
# registers' mean clock arrival, which the SDC measures on the built tree.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst slack of each corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "eco_timing: %s %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
        $label $mode $corner $setup $setup_tns $hold $hold_tns]
}

# Report the bank reads into the update and bypass registers
set bank_data [get_pins u_model/u_bank*/dout1*]
set update_inputs [get_pins {u_model/update_word*_reg/D u_model/bypass_word*_reg/D}]
puts "eco_timing: [llength $bank_data] bank read pins, [llength $update_inputs] update register inputs"
set path [lindex [find_timing_paths -from $bank_data -to $update_inputs -path_delay max -scenes slow] 0]
puts [format "eco_timing: %s %s slow bank read to update setup slack %.3f ns at %s" $label $mode \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
report_checks -from $bank_data -to $update_inputs -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3

# Report the worst hold paths of each corner
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -format end -group_path_count 5 -digits 3
}
