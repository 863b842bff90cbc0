# Bank path report
source flow/settings.tcl
set_thread_count $threads
set database [expr {[info exists ::env(BANKS_DB)] ? $::env(BANKS_DB) : "$build/route/$top.odb"}]
set parasitics [expr {[info exists ::env(BANKS_SPEF)] ? $::env(BANKS_SPEF) : "$build/closure"}]

# Read both corners with the routed parasitics
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$corner.spef
}
puts "banks: $database with $parasitics/slow.spef and fast.spef, functional mode"

# Find the worst slack of a set of paths
proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no path for $args"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

# Measure the registers' mean clock arrival
proc mean_arrival {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Report each bank's clock and paths
# Setup is at ss and hold at ff. The advance is the registers' mean clock arrival less the pin's, at ss.
set mean [mean_arrival]
puts [format "banks: registers' mean clock arrival %.3f ns at ss" $mean]
puts "banks: bank clk1_advance clk0_advance address_setup read_to_update_setup write_setup hold_in hold_out"
foreach bank {0 1 2 3} {
    set macro u_model/u_bank$bank.u_macro
    set address [get_pins "$macro/addr1* $macro/csb1"]
    set write [get_pins "$macro/addr0* $macro/din0* $macro/wmask0* $macro/csb0 $macro/web0"]
    set inputs [get_pins "$macro/addr1* $macro/csb1 $macro/addr0* $macro/din0* $macro/wmask0* $macro/csb0 $macro/web0"]
    set read_data [get_pins "$macro/dout1*"]
    puts [format "banks: %d %.3f %.3f %s %s %s %s %s" $bank \
        [expr {$mean - [get_property [get_pins $macro/clk1] arrival_max_rise]}] \
        [expr {$mean - [get_property [get_pins $macro/clk0] arrival_max_rise]}] \
        [worst -to $address -path_delay max -scenes slow] \
        [worst -through $read_data -path_delay max -scenes slow] \
        [worst -to $write -path_delay max -scenes slow] \
        [worst -to $inputs -path_delay min -scenes fast] \
        [worst -through $read_data -path_delay min -scenes fast]]
}
