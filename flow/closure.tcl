# Last repairs on the routed database
set ::clock_tree_built 1
set previous_stage antenna
source flow/open_corners.tcl
source flow/antennas.tcl
set out $build/closure
file mkdir $out

# Tell signal nets from supplies
proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Read the antenna stage's parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $build/antenna/$corner.spef
}
report_parasitic_annotation
report_corners "closure: before repair"

# Route with the layers and adjustments of global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1]

# Find the drivers of the pins over their slew or capacitance limits
# A load over the slew limit names the driver of its net. On the eleventh pass the antenna stage's diodes left
# one output 0.3 fF over its capacitance limit, and its loads at 1.494 ns of slew against 1.491.
proc slow_drivers {} {
    set block [ord::get_db_block]
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq ""} {
            puts "closure: $name over its limit is not a cell pin, left as it is"
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    dict values $drivers
}

# Tell the cells that may make room for a sized driver
proc movable_cell {inst} {
    set name [[$inst getMaster] getName]
    expr {[$inst getPlacementStatus] eq "PLACED" && ![regexp {__(sdf|df|dl|clk|conb|diode)} $name]
        && ![string match clock_* [lindex [split [$inst getName] /] end]]}
}

# Size a driver up by one step of its kind
# The driver is legalized with the logic cells within 10 um of it, every other cell locked, and keeps its own
# cell where that fails or carries it more than 20 um. Returns the cells that changed.
proc size_up_driver {inst} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} {
        return {}
    }
    set best ""
    foreach step {1 2 3 4 6 8 12 16} {
        if {$step <= $size} continue
        set candidate [[ord::get_db] findMaster ${kind}_$step]
        if {$candidate ne "NULL" && [$candidate getName] ni $::dont_use &&
            [llength [$candidate getMTerms]] == [llength [$master getMTerms]]} {
            set best $candidate
            break
        }
    }
    if {$best eq "" || [$inst getPlacementStatus] ne "PLACED"} {
        puts "closure: no larger cell for [$inst getName] ([$master getName])"
        return {}
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - 10 * $dbu}]
    set y0 [expr {[$box yMin] - 10 * $dbu}]
    set x1 [expr {[$box xMax] + 10 * $dbu}]
    set y1 [expr {[$box yMax] + 10 * $dbu}]
    $inst swapMaster $best
    set free [list [list $inst $x $y $orient]]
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
        $inst swapMaster $master
        foreach entry $free {
            lassign $entry cell cell_x cell_y cell_orient
            $cell setLocation $cell_x $cell_y
            $cell setOrient $cell_orient
            $cell setPlacementStatus PLACED
        }
        puts "closure: no room to size up [$inst getName]"
        return {}
    }
    set changed {}
    foreach entry $free {
        lassign $entry cell cell_x cell_y cell_orient
        if {$cell eq $inst || [$cell getLocation] ne [list $cell_x $cell_y]} {
            lappend changed $cell
        }
    }
    puts "closure: [$inst getName] sized from [$master getName] to [$best getName], [expr {[llength $changed] - 1}] cells moved round it"
    return $changed
}

# Size up the slow drivers and open their nets
release_fences
global_route -start_incremental -congestion_iterations 10
set changed {}
foreach inst [slow_drivers] {
    lappend changed {*}[size_up_driver $inst]
}
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
}
puts "closure: [llength $changed] cells changed, wires of [dict size $nets] nets destroyed"
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
if {[dict size $nets]} {
    route_past_pin_access closure $route_options
    puts "closure: the router left [drt::detailed_route_num_drvs] violations after sizing"
}

# Give the nets still over the antenna ratio more diodes, two rounds at most
# The antenna stage gives a gate two diodes at most in a round, and on the eleventh pass three gates already
# had diodes and stayed over, at ratios of 6,601 to 7,453 against limits of 3,643 to 5,069.
set rounds 0
while {[set antenna_nets [check_antennas]] && $rounds < 2} {
    incr rounds
    puts "closure: antenna round $rounds on $antenna_nets nets"
    if {![repair_antennas_in_place "closure: antenna round $rounds"]} {
        puts "closure: antenna repair found nothing to change"
        break
    }
    route_past_pin_access closure $route_options
    puts "closure: the router left [drt::detailed_route_num_drvs] violations after antenna round $rounds"
}

# Put a buffer beside each gate still over the antenna ratio
# The long wire then ends on the buffer's larger gate, beside the diodes that the net already has, and the
# buffer's output drives the gate over a short stub. On the eleventh pass two scan gates stayed over after
# the diode rounds: a flop's SCD at 6,170 against 5,764 and the counters' clock gate's SCE at 7,466 against
# 4,339. Those are shift paths, with tens of nanoseconds to spare, and the delay helps their hold.
set antenna_buffers 0
if {[check_antennas -report_file $out/antennas_left.rpt]} {
    set gates {}
    set channel [open $out/antennas_left.rpt]
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ni $gates} {
            lappend gates $pin
        }
    }
    close $channel
    release_fences
    global_route -start_incremental -congestion_iterations 10
    set buffers {}
    foreach name $gates {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {\\ ""} $name]]
        }
        if {$pin eq ""} {
            error "closure: no pin $name"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 \
            -net [get_nets [$net getName]] -load_pins $pin -location [list [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]] -buffer_name antenna_buffer_$antenna_buffers]]
        lappend buffers $buffer
        incr antenna_buffers
        puts "closure: [get_full_name $pin] fed through [$buffer getName]"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {50 10}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets [dict create]
    foreach inst $buffers {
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
    global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
    route_past_pin_access closure $route_options
    puts "closure: the router left [drt::detailed_route_num_drvs] violations after $antenna_buffers antenna buffers"
}
set antenna_nets [check_antennas -report_file $out/antennas.rpt]

# Stop on a signal net without wires
global_connect
set unrouted 0
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "closure: [$net getName] has no wires"
        }
        incr unrouted
    }
}
if {$unrouted} {
    error "closure: $unrouted nets are not routed"
}
check_placement -verbose
puts "closure: ROUTER VIOLATIONS [drt::detailed_route_num_drvs], antenna nets $antenna_nets (reports $out/drc.rpt and $out/antennas.rpt)"
report_wire_length -summary -detailed_route
report_design_area

# Check and save
# The database is written before extraction, which drops the router's patches from the wires.
check_macros
check_supplies
check_constrained
write_db $out/$top.odb

# Report timing on extracted parasitics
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
report_corners closure
puts "closure: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
foreach corner {slow fast} {
    puts "closure: worst setup and hold paths at the $corner corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 3
}
