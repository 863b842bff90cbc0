# Antenna repair on the routed database
set ::clock_tree_built 1
set previous_stage repair_route3
source flow/open_corners.tcl
source flow/antennas.tcl
set out $build/antenna
file mkdir $out

# Tell signal nets from supplies
proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Route with the layers and adjustments of global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
# DETAIL_ROUTE_ITERATIONS ends the router at that iteration, for a trial run only, as in detail_route.
set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne ""} {
    lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    puts "antenna: trial run, the router ends at iteration $::env(DETAIL_ROUTE_ITERATIONS)"
}

# Repair while nets break the rules, three rounds at most unless ANTENNA_ROUNDS says otherwise
# On routed wires repair_antennas takes a single iteration (GRT-0121), so the rounds stand in for more.
set rounds 0
while {[set antenna_nets [check_antennas]] && $rounds < $antenna_round_limit} {
    incr rounds
    puts "antenna: round $rounds on $antenna_nets nets"
    if {![repair_antennas_in_place "antenna: round $rounds"]} {
        puts "antenna: repair found nothing to change"
        break
    }
    detailed_route {*}$route_options
    puts "antenna: the router left [drt::detailed_route_num_drvs] violations after round $rounds"
}
set antenna_nets [check_antennas -report_file $out/antennas.rpt]
puts "antenna: $antenna_nets nets break the antenna rules after $rounds rounds"

# Connect the diodes
global_connect
check_placement -verbose

# Stop on a signal net without wires
set unrouted 0
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "antenna: [$net getName] has no wires"
        }
        incr unrouted
    }
}
if {$unrouted} {
    error "antenna: $unrouted nets are not routed"
}
puts "antenna: every signal net is routed"

# Report the result
# The router runs only in a repair round, so without one the count is detail_route's.
if {$rounds} {
    puts "antenna: ROUTER VIOLATIONS [drt::detailed_route_num_drvs], antenna nets $antenna_nets (reports $out/drc.rpt and $out/antennas.rpt)"
} else {
    puts "antenna: no repair round, so the router's violations are those of detail_route; antenna nets $antenna_nets (report $out/antennas.rpt)"
}
report_wire_length -summary -detailed_route
report_design_area

# Check and save
# The database is written before extraction, which drops the router's patches from the wires.
check_macros
check_supplies
check_constrained
write_db $out/$top.odb

# Report timing on extracted parasitics
# OpenRCX extracts one rule file at a time, so each corner is extracted and written in turn and both are read
# back.
set rule_files [dict create slow max fast min]
foreach corner {slow fast} {
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_files $corner].calibre
    write_spef $out/$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/$corner.spef
}
report_parasitic_annotation
report_corners antenna
foreach corner {slow fast} {
    puts "antenna: worst setup and hold paths at the $corner corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 3
}
