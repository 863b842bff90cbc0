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
puts "detail_route: ROUTER VIOLATIONS $violations (report $out/drc.rpt)"
report_wire_length -summary -detailed_route
report_design_area

# Check and save
check_macros
check_supplies
check_constrained
write_db $out/$top.odb

# Report timing on extracted parasitics
# OpenRCX extracts one rule file at a time, so each corner is extracted and written in turn and both are read
# back. Repair on the routed database reads these files.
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
