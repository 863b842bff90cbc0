# Clock tree synthesis
set previous_stage detail_place
source flow/open_corners.tcl
set out $build/cts
file mkdir $out

# Build the tree
# The tree gets no non-default rule, since repair on such a tree has stopped with ODB-0445 and global routing
# with GRT-0183.
set_routing_layers -signal $signal_layers -clock $clock_layers
repair_clock_inverters
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -apply_ndr none -repair_clock_nets

# Legalize the tree
estimate_parasitics -placement
legalize

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_corners "cts: before repair"

# Repair setup, then hold
repair_timing -setup -max_utilization 85
repair_hold 0.1

# Legalize, then repair what legalization moved
# Repair's buffers go where the rows are already full beside the SRAM pins and at the east edge, and
# legalization carries some of them and their neighbours hundreds of microns, so their drivers see long
# wires that only a second round of repair sizes for.
legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -max_utilization 85
legalize
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree
estimate_parasitics -placement
foreach corner {slow fast} {
    puts "cts: clock skew and latency at the $corner corner"
    report_clock_skew -scenes $corner -digits 3
    report_clock_latency -scenes $corner -digits 3
}

# Compare each SRAM's clock arrival with the registers' mean
# The arrival is taken midway between the early and the late rising edge at the pin.
proc clock_arrival {pin clock corner} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {[lindex $tag 1] eq $corner && [lindex $tag 3] eq $clock && [string match "*(clock prop)*" $tag]} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "cts: no arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}
sta::worst_slack_cmd max
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
set sram_pins [get_pins -of_objects $srams -filter "name =~ clk*"]
set flop_pins {}
foreach pin [all_registers -clock_pins -clock core_clk] {
    if {![string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
        lappend flop_pins $pin
    }
}
foreach corner {slow fast} {
    set total 0.0
    foreach pin $flop_pins {
        set total [expr {$total + [clock_arrival $pin core_clk $corner]}]
    }
    set mean [expr {$total / [llength $flop_pins]}]
    puts [format "cts: %s core_clk mean arrival at %d registers %.3f ns" $corner [llength $flop_pins] \
        [sta::time_sta_ui $mean]]
    foreach pin $sram_pins {
        set arrival [clock_arrival $pin core_clk $corner]
        puts [format "cts: %s %-50s %.3f ns, %+.3f ns from the mean" $corner [get_full_name $pin] \
            [sta::time_sta_ui $arrival] [sta::time_sta_ui [expr {$arrival - $mean}]]]
    }
}

# Report timing
report_design_area
report_corners cts

# Check and save
check_macros
check_supplies
check_constrained
write_db $out/$top.odb
