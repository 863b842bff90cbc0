# Detailed routing
set ::clock_tree_built 1
set previous_stage global_route
source flow/open_corners.tcl
set out $build/detail_route
file mkdir $out

# Route
# DETAIL_ROUTE_ITERATIONS ends the router at that iteration, counted from 0, for a trial run only. Make counts
# it in the stage's stamp, so that a trial database is never taken for a full one.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne ""} {
    lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    puts "detail_route: trial run, the router ends at iteration $::env(DETAIL_ROUTE_ITERATIONS)"
}
puts "detail_route: routing on $signal_layers with $threads threads"
detailed_route {*}$route_options
puts "detail_route: the router left [drt::detailed_route_num_drvs] violations"

# Repair the antennas that the routed wires still break, and route the changed nets again
# Each round costs another pass of the router, so it runs only while violations remain, three rounds at most.
# On routed wires repair_antennas takes a single iteration (GRT-0121), so the rounds stand in for more. A
# trial run ends with the router's own violations, which antenna repair cannot clear, and on a scratch route the
# first round was still routing after eleven minutes, so a trial only reports the antennas.
set antenna_rounds 0
set antenna_limit [expr {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne "" ? 0 : 3}]
while {[set antenna_nets [check_antennas]] && $antenna_rounds < $antenna_limit} {
    incr antenna_rounds
    puts "detail_route: antenna round $antenna_rounds on $antenna_nets nets"
    if {![repair_antennas sky130_fd_sc_hd__diode_2]} {
        puts "detail_route: antenna repair found nothing to change"
        break
    }
    detailed_route {*}$route_options
    puts "detail_route: the router left [drt::detailed_route_num_drvs] violations after antenna round $antenna_rounds"
}
set antenna_nets [check_antennas -report_file $out/antennas.rpt]
puts "detail_route: $antenna_nets nets break the antenna rules after $antenna_rounds repair rounds"

# Connect the diodes
global_connect
check_placement -verbose

# Stop on a signal net without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "detail_route: [$net getName] has no wires"
        }
        incr unrouted
    }
}
if {$unrouted} {
    error "detail_route: $unrouted nets are not routed"
}
puts "detail_route: every signal net is routed"

# Report the result
set violations [drt::detailed_route_num_drvs]
puts "detail_route: ROUTER VIOLATIONS $violations, antenna nets $antenna_nets (reports $out/drc.rpt and $out/antennas.rpt)"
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
report_corners detail_route
foreach corner {slow fast} {
    puts "detail_route: worst setup and hold paths at the $corner corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 3
}
