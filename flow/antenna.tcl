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

# Read the gate area of every cell input from the cell LEF
proc cell_gate_areas {} {
    set areas [dict create]
    set channel [open $::cell_lef]
    set master ""
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
            dict set areas $master/$pin $area
        }
    }
    close $channel
    return $areas
}

# Tell the cells that may make room for a sized gate
# Only logic cells move, so that no clock pin, pin cell or tree cell changes its wires.
proc movable_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[$inst getPlacementStatus] eq "PLACED" && ![regexp {__(sdf|df|dl|clk|conb|diode)} $name]
        && ![string match clock_* [lindex [split [$inst getName] /] end]]}
}

# Size up the gates over the antenna ratio where a larger cell of the same kind has enough gate area
# The ratio falls as the gate area grows, and a buf_8 has three times the gate of a buf_4. On the tenth pass
# 15 of the 18 gates left over the ratio were buffers, 11 of them the symbol ports' own buffers, in rows where
# the diode rounds found no free site within 50 um. A gate is sized where the ratio over its limit, with a
# fifth to spare, is covered. Each sized cell is legalized in turn with the logic cells within 10 um of it,
# every other cell locked, and goes back to its own cell where that fails or carries it more than 20 um.
# Returns the sized cells and the cells that moved.
proc size_up_gates {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set areas [cell_gate_areas]
    set gates [dict create]
    set channel [open $report]
    set pin ""
    set ratio 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set pin [string map {\\ ""} $pin]
            continue
        }
        regexp {area ratio:\s+([0-9.]+)} $line -> ratio
        if {[regexp {Required ratio:\s+([0-9.]+)} $line -> required] && [string match *VIOLATED* $line] &&
            $required > 0} {
            set need [expr {$ratio / $required}]
            if {![dict exists $gates $pin] || [dict get $gates $pin] < $need} {
                dict set gates $pin $need
            }
        }
    }
    close $channel
    set instances [dict create]
    foreach inst [$block getInsts] {
        dict set instances [string map {\\ ""} [$inst getName]] $inst
    }

    # Size each gate, narrowest larger cell of the same kind first
    set changed {}
    set sized 0
    set refused 0
    dict for {pin need} $gates {
        set terminal [file tail $pin]
        if {![dict exists $instances [file dirname $pin]]} {
            error "antenna: no instance for $pin"
        }
        set inst [dict get $instances [file dirname $pin]]
        if {[lsearch -exact $changed $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $areas $name/$terminal] || ![regexp {^(.*)_[0-9]+$} $name -> kind]} continue
        set wanted [expr {[dict get $areas $name/$terminal] * $need * 1.2}]
        set best ""
        foreach size {0 1 2 3 4 6 8 12 16} {
            set candidate [[ord::get_db] findMaster ${kind}_$size]
            if {$candidate eq "NULL"} continue
            set candidate_name [$candidate getName]
            if {$candidate_name in $::dont_use || ![dict exists $areas $candidate_name/$terminal]} continue
            if {[dict get $areas $candidate_name/$terminal] < $wanted} continue
            if {[llength [$candidate getMTerms]] != [llength [$master getMTerms]]} continue
            if {$best eq "" || [$candidate getWidth] < [$best getWidth]} {
                set best $candidate
            }
        }
        if {$best eq ""} continue

        # Free the logic cells round it, and lock the rest
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - 10 * $dbu}]
        set y0 [expr {[$box yMin] - 10 * $dbu}]
        set x1 [expr {[$box xMax] + 10 * $dbu}]
        set y1 [expr {[$box yMax] + 10 * $dbu}]
        swap_cell $inst $best
        set free [list [list $inst $x $y [$inst getOrient]]]
        set locked {}
        foreach other [$block getInsts] {
            if {$other eq $inst || [$other getPlacementStatus] ne "PLACED"} continue
            set other_box [$other getBBox]
            if {[movable_cell $other] && [$other_box xMax] > $x0 && [$other_box xMin] < $x1 &&
                [$other_box yMax] > $y0 && [$other_box yMin] < $y1} {
                lappend free [list $other {*}[$other getLocation] [$other getOrient]]
            } else {
                $other setPlacementStatus LOCKED
                lappend locked $other
            }
        }
        set failed [catch {detailed_placement -max_displacement {50 10}} message]
        foreach other $locked {
            $other setPlacementStatus PLACED
        }
        if {$failed && $message ne "DPL-0036"} {
            error $message
        }
        lassign [$inst getLocation] new_x new_y
        if {$failed || abs($new_x - $x) + abs($new_y - $y) > 20 * $dbu} {
            swap_cell $inst $master
            foreach entry $free {
                lassign $entry cell cell_x cell_y cell_orient
                $cell setLocation $cell_x $cell_y
                $cell setOrient $cell_orient
                $cell setPlacementStatus PLACED
            }
            incr refused
            continue
        }
        incr sized
        foreach entry $free {
            lassign $entry cell cell_x cell_y cell_orient
            if {$cell eq $inst || [$cell getLocation] ne [list $cell_x $cell_y]} {
                lappend changed $cell
            }
        }
    }
    puts "antenna: $sized gates sized up, $refused left for want of room, [expr {[llength $changed] - $sized}] cells moved round them"
    return [lsort -unique $changed]
}

# Swap a cell's master, across kept nets too
proc swap_cell {inst master} {
    set held {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    $inst swapMaster $master
    foreach net $held {
        $net setDoNotTouch 1
    }
}

# Size up gates on the routed wires, and route the changed nets
proc size_up_round {} {
    release_fences
    global_route -start_incremental -congestion_iterations 10
    set report $::out/antennas_sizing.rpt
    check_antennas -report_file $report
    set changed [size_up_gates $report]
    set nets [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "antenna: wires of [dict size $nets] nets of the changed cells destroyed"
    global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
    return [llength $changed]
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
    route_past_pin_access antenna $route_options
    puts "antenna: the router left [drt::detailed_route_num_drvs] violations after round $rounds"
}

# Size up the gates that the diodes left, where a larger cell can protect them
# Sizing comes last, so that it changes only the few cells that found no site for a diode, since a larger
# gate also loads its driver more.
if {[check_antennas] && $antenna_round_limit > 0 && [size_up_round]} {
    route_past_pin_access antenna $route_options
    puts "antenna: the router left [drt::detailed_route_num_drvs] violations after sizing"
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
puts "antenna: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
foreach corner {slow fast} {
    puts "antenna: worst setup and hold paths at the $corner corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 3
}
