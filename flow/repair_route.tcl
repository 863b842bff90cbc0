# Post-route repair
set ::clock_tree_built 1

# Round of repair
# Each later round repairs again on the parasitics that the one before extracted after its reroute. On the fifth
# pass the first round reached +0.030 ns on placement estimates and the rerouted wires took it back to -0.119 ns.
# On the tenth pass the second round's rerouted nets left 52 pins over the slew limit at sign-off, so a third
# round follows, which also trims the early clock leaves.
set round [expr {[info exists ::env(REPAIR_ROUND)] ? $::env(REPAIR_ROUND) : 1}]
set previous_stage [dict get {1 detail_route 2 repair_route 3 repair_route2} $round]
source flow/open_corners.tcl
source flow/antennas.tcl
set out $build/[dict get {1 repair_route 2 repair_route2 3 repair_route3} $round]
file mkdir $out
set start [clock seconds]

# Time since the stage began
proc elapsed {} {
    format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]
}

# Count the slew, capacitance and fanout violations
# The fanout count crashes this build's STA (CheckFanouts), so fanout violators are counted from the report.
proc report_violations {label report} {
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set file $::out/$report
    report_check_types -max_fanout -violators > $file
    set channel [open $file]
    set fanout [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "repair_route: $label, $slew slew, $capacitance capacitance and $fanout fanout violations"
}

# List the pins of a net
proc net_terminals {net} {
    set terminals {}
    foreach iterm [$net getITerms] {
        lappend terminals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
    }
    lsort $terminals
}

# Tell signal nets from supplies
proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Stop on cells that fail the placement checks and did not before
proc check_placement_against_input {step} {
    set cells {}
    foreach cell [placement_failures] {
        if {$cell ni $::input_failures} {
            lappend cells $cell
        }
    }
    if {[llength $cells]} {
        error "repair_route: [llength $cells] cells fail the placement checks after $step: [lrange $cells 0 9]"
    }
    puts "repair_route: the placement checks name no new cell after $step"
}

# Read the parasitics of the routed database
# These are the SPEF files that the previous stage extracted with OpenRCX from this database. Extraction rewrites
# every wire and drops the router's patches (7,290 on placement 9), so it is not run again before the ECO.
foreach corner {slow fast} {
    read_spef -corner $corner $build/$previous_stage/$corner.spef
}
report_parasitic_annotation
report_corners "repair_route: before repair"
report_violations "before repair" fanout_before_repair.rpt

# Remove the fill
# The decap cells are class CORE, which remove_fillers leaves in place, so fill goes by master.
set fill 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]] ||
        [string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "repair_route: $fill fill cells removed"

# Check the placement with the legalizer's padding
# The routed database may already break the conb_1 padding, and those cells stay locked, so later checks fail
# only on cells that this one did not name.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set input_failures [placement_failures]
if {[llength $input_failures]} {
    puts "repair_route: [llength $input_failures] cells already fail the placement checks: $input_failures"
}

# Record the cells and the routed nets
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] ne "NULL"} {
        dict set routed_nets [$net getName] [net_terminals $net]
    }
}
puts "repair_route: [dict size $cells] cells and [dict size $routed_nets] routed nets recorded ([elapsed])"

# Open incremental global routing
# The layer adjustments and the ten rounds of rip-up and reroute are those of global_route. The router takes the
# rounds when incremental routing opens: with the default fifty, the 2,000 changed nets of placement 9 took
# 16 minutes to route against one minute with ten, and came out longer.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental -congestion_iterations 10

# Estimate the nets that repair changes from the placement
# The other nets keep their SPEF values. The source is set directly, since estimate_parasitics -placement would
# replace every net's values, and the global-routing source fails on the routed guides (RSZ-0074).
est::set_parasitics_src placement

# Trim the early clock leaves and bank clock pins
# A leaf whose earliest register is clocked more than clock_trim_window before the tree's latest register gets
# a clock buffer between it and its registers, the one that brings its latest register nearest to
# clock_trim_left before the tree's latest. The buffer stands at the leaf and drives the leaf's routed net, so
# only that net and the short one from the leaf are routed again, and the spokes keep their wires. On the
# eleventh pass three spokes that the global route left early put 145 registers 0.37 to 0.52 ns before the
# latest, and the skew was 0.516 ns. A bank clock pin more than half its tolerance before its plan gets a
# buffer behind its own clock buffer in the same way, aimed at bank_trim_aim from the plan.
# Both changed nets are timed on placement estimates, since the extracted parasitics of a net no longer hold
# once its driver changes. Trials on the eleventh pass's database found the routed arrivals later than these
# estimates: behind leaves by 0.01 to 0.27 ns with clkbuf_1, which is left out, and behind the banks' clock
# pins by 0.07 to 0.19 ns, which the aim takes in.
set clock_trim_window 0.4
set clock_trim_left 0.15
set bank_trim_aim -0.10
# The delay cells reach leaves up to about 1 ns early: the first clean build of release 1.2 left 28 leaves 0.4
# to 1.1 ns before the latest register, and one buffer adds at most 0.2 ns.
set clock_trim_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 \
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
if {$round == 3} {
    source flow/clock_tree.tcl

    # Time the sinks of a clock net
    proc net_arrivals {net {macros 0}} {
        set times {}
        foreach iterm [net_loads $net] {
            if {!$macros && [[[$iterm getInst] getMaster] isBlock]} continue
            lappend times [clock_arrival [timing_pin $iterm] slow]
        }
        return $times
    }

    # Put a buffer between a clock cell and its sinks
    # Each cell is tried, and the one whose latest sink comes nearest the limit without passing it stays.
    # Returns the cell kept, or nothing when each one overshoots, and then the net is left as it was.
    proc trim_behind {driver limit macros} {
        global clock_trim_cells
        set block [ord::get_db_block]
        set net [[$driver findITerm X] getNet]
        set index 1
        while {[$block findInst clock_trim$index] ne "NULL"} {
            incr index
        }
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_trim_cells 0]] \
            clock_trim$index]
        set feed [odb::dbNet_create $block clock_trim_net$index]
        $feed setSigType CLOCK
        set output [$driver findITerm X]
        $output disconnect
        $output connect $feed
        [$pad findITerm A] connect $feed
        [$pad findITerm X] connect $net
        $pad setLocation {*}[$driver getLocation]
        $pad setPlacementStatus PLACED
        set chosen ""
        set best 0.0
        foreach cell $clock_trim_cells {
            $pad swapMaster [[ord::get_db] findMaster $cell]
            foreach changed [list $net $feed] {
                est::estimate_parasitic_net [get_nets [$changed getName]]
            }
            sta::worst_slack_cmd max
            set arrival [tcl::mathfunc::max {*}[net_arrivals $net $macros]]
            if {$arrival <= $limit && $arrival > $best} {
                set chosen $cell
                set best $arrival
            }
        }
        if {$chosen ne ""} {
            $pad swapMaster [[ord::get_db] findMaster $chosen]
            foreach changed [list $net $feed] {
                est::estimate_parasitic_net [get_nets [$changed getName]]
            }
            return $chosen
        }
        odb::dbInst_destroy $pad
        $output disconnect
        $output connect $net
        odb::dbNet_destroy $feed
        return ""
    }

    # Time the leaves
    sta::worst_slack_cmd max
    set leaves {}
    set arrivals {}
    foreach inst [$block getInsts] {
        if {![regexp {^clock_leaf\d+$} [local_name $inst]]} continue
        set net [[$inst findITerm X] getNet]
        set times [net_arrivals $net]
        if {![llength $times]} continue
        lappend leaves [list $inst $net [tcl::mathfunc::min {*}$times]]
        lappend arrivals {*}$times
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]

    # Trim the leaves, earliest first
    set trimmed 0
    foreach entry [lsort -real -index 2 $leaves] {
        lassign $entry leaf net first
        if {$first >= $latest - $clock_trim_window} continue
        set cell [trim_behind $leaf [expr {$latest - $clock_trim_left}] 0]
        if {$cell eq ""} {
            puts [format "repair_route: %s left alone, every buffer behind it overshoots %.3f ns" [$leaf getName] \
                [expr {$latest - $clock_trim_left}]]
            continue
        }
        sta::worst_slack_cmd max
        set times [net_arrivals $net]
        puts [format "repair_route: %s trimmed with %s, its registers from %.3f to %.3f to %.3f ns at ss" \
            [$leaf getName] $cell $first [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        incr trimmed
    }
    sta::worst_slack_cmd max
    set arrivals {}
    foreach entry $leaves {
        lappend arrivals {*}[net_arrivals [lindex $entry 1]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "repair_route: %d clock leaves trimmed, registers from %.3f to %.3f ns at ss before, %.3f to %.3f after" \
        $trimmed $earliest $latest [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    # Trim the early bank clock pins
    set planned [expr {$mean - [dict get $bank_clock_advance slow]}]
    set tolerance [dict get $bank_clock_tolerance slow]
    foreach inst [$block getInsts] {
        if {![regexp {^clock_sram\d+$} [local_name $inst]]} continue
        set net [[$inst findITerm X] getNet]
        set sram [[lindex [net_loads $net] 0] getInst]
        if {![string match $bank_instances [$sram getName]]} continue
        set arrival [tcl::mathfunc::max {*}[net_arrivals $net 1]]
        if {$arrival >= $planned - $tolerance / 2.0} {
            puts [format "repair_route: %s at %.3f ns at ss, planned %.3f" [$sram getName] $arrival $planned]
            continue
        }
        set cell [trim_behind $inst [expr {$planned + $bank_trim_aim}] 1]
        puts [format "repair_route: %s at %.3f ns at ss, planned %.3f, trimmed with %s to %.3f ns" \
            [$sram getName] $arrival $planned [expr {$cell eq "" ? "none" : $cell}] \
            [tcl::mathfunc::max {*}[net_arrivals $net 1]]]
    }

    # Buffer a clock input over the slew limit beside its pin
    # The port's own driver then sees only the short wire to the buffer. On trial p11 the ring clock's pin
    # drove 0.48 pF of wire to three branch buffers, one of them 1,500 um away at the east edge, and reached
    # 2.06 ns of slew against 1.5 ns.
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set slow_ports [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
            dict set slow_ports $name $slew
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || ![dict exists $slow_ports [$bterm getName]]} continue
        if {![sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} continue
        set slew [dict get $slow_ports [$bterm getName]]
        set net [$bterm getNet]
        set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_port_[$bterm getName]]
        set feed [odb::dbNet_create $block clock_port_net_[$bterm getName]]
        $feed setSigType CLOCK
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $feed
        }
        [$root findITerm A] connect $net
        [$root findITerm X] connect $feed
        lassign [$bterm getFirstPinLocation] found x y
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        puts [format "repair_route: clock input %s at %.2f ns of slew buffered beside its pin" [$bterm getName] $slew]
    }
}

# Repair slew, capacitance and fanout
# The margins take in pins just under their limits on the routed wires, which sign-off then read just over
# them (ninth pass: a slew of 1.5 ns at pin_buffer_356/A and 40.59 fF against 40.29 at u_lane0/_13400_/Y).
repair_design -slew_margin 5 -cap_margin 5
puts "repair_route: design repaired ([elapsed])"

# Split the nets whose routed wires still break the slew limit
# repair_design buffers on estimated wires, and the routed wires of some long nets run twice their estimate
# (on the fifth pass, record packer selects 1,060 um across ran 2,016 um and reached 2.02 ns at ss, and a
# buf_12 did not help). Such a net gets a buffer halfway to its slow loads, which drives the loads nearer to
# it than to the driver.
proc split_slow_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set slow [dict create]
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$pin eq "" && [get_ports -quiet $name] ne ""} {
            puts "repair_route: port $name is over the slew limit, which only its own net's repair can mend"
            continue
        }
        if {$pin eq ""} {
            error "repair_route: no pin $name"
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        dict lappend slow [$net getName] $iterm
    }
    set split 0
    dict for {name slow_loads} $slow {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        lassign [pin_center $driver] driver_x driver_y
        set far_x 0
        set far_y 0
        foreach iterm $slow_loads {
            lassign [pin_center $iterm] x y
            set far_x [expr {$far_x + $x / double([llength $slow_loads])}]
            set far_y [expr {$far_y + $y / double([llength $slow_loads])}]
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_center $iterm] x y
            if {abs($x - $far_x) + abs($y - $far_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
                set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {$pin eq ""} {
                    error "repair_route: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
                lappend loads $pin
            }
        }
        set x [expr {($driver_x + $far_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $far_y) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net [get_nets [$net getName]] -load_pins $loads \
            -location [list $x $y] -buffer_name split_slew_$split
        incr split
    }
    puts "repair_route: $split nets over the slew limit split by a buffer"
}

# Centre of a pin
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
split_slow_nets

# Repair setup
# Buffer removal stops incremental global routing (GRT-0703), so it is skipped. The margin covers what the
# reroute takes from the repaired paths: on the ninth pass the second round reached +0.057 ns on estimates and
# -0.234 ns once routed, at bank 3's csb1.
repair_timing -setup -skip_buffer_removal -setup_margin 0.3 -max_utilization 85
puts "repair_route: setup repaired ([elapsed])"

# Repair hold at both corners
repair_hold 0.05
puts "repair_route: hold repaired ([elapsed])"
report_corners "repair_route: after repair, before routing"
report_violations "after repair, before routing" fanout_after_repair.rpt

# Lock the cells that repair left alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "repair_route: [llength $locked] unchanged cells locked"

# Legalize the new and resized cells
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Put back the resized cells that legalization carried away
# Repair is timed before legalization, and a resized cell with no room beside it is carried to the nearest
# gap. On the second clean build of release 1.2 (clean11) the three rounds carried 32, 42 and 44 resized cells
# more than 20 um, up to 210 um, and the routed setup fell from -0.608 to -2.055 ns over the rounds, one net
# of 49 um routing 597 um to a nor2_2 moved beside it. A resized cell carried more than resize_reach goes back
# to its old master and place, and the other new and resized cells are legalized again round it.
set resize_reach 10.0
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master x y orient
    if {[[$inst getMaster] getName] eq $master} continue
    lassign [$inst getLocation] new_x new_y
    if {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu) <= $resize_reach} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
}
if {$restored} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
puts "repair_route: $restored resized cells carried over $resize_reach um put back to their old master and place"
report_corners "repair_route: after legalization"

# Count the changed cells
set inserted 0
set resized 0
set moved 0
set far 0
set farthest 0.0
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr inserted
        lappend changed_cells $inst
        continue
    }
    lassign [dict get $cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        lappend changed_cells $inst
        lassign [$inst getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
        if {$distance > 20} {
            incr far
        }
        set farthest [expr {max($farthest, $distance)}]
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
        incr moved
        lappend changed_cells $inst
        if {$moved <= 10} {
            puts "repair_route: [$inst getName] moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
}
set removed [expr {[dict size $cells] + $inserted - [llength [$block getInsts]]}]
puts "repair_route: $inserted cells inserted, $resized resized, $removed removed, $moved unchanged cells moved"
puts [format "repair_route: %d resized cells moved over 20 um, the farthest %.1f um" $far $farthest]
if {$moved} {
    error "repair_route: legalization moved $moved cells that repair did not change"
}
check_placement_against_input legalization

# Destroy the wires of every net whose pins changed or moved
set touched_nets [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {name terminals} $routed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_terminals $net] ne $terminals} {
        dict set touched_nets $name $net
    }
}
set destroyed 0
set clock_nets 0
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_nets
        }
    }
}
set unrouted 0
foreach net [$block getNets] {
    if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 &&
        [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "repair_route: wires of $destroyed nets destroyed ($clock_nets clock nets), $unrouted nets to route ([elapsed])"

# Close incremental global routing
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
puts "repair_route: global routing closed ([elapsed])"

# Route the changed nets
# DETAIL_ROUTE_ITERATIONS ends the router at that iteration, counted from 0, for a trial run only. Make counts
# it in the stage's stamp.
set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne ""} {
    lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    puts "repair_route: trial run, the router ends at iteration $::env(DETAIL_ROUTE_ITERATIONS)"
}
puts "repair_route: routing on $signal_layers with $threads threads"
route_past_pin_access repair_route $route_options
puts "repair_route: the router left [drt::detailed_route_num_drvs] violations ([elapsed])"

# Report the antennas
# The antenna stage repairs them after the second round, so that the nets that repair reroutes get diodes too
# (on the ninth pass, with the antenna stage ahead of repair, they added 12 nets to the 51 that it left).
set antenna_nets [check_antennas -report_file $out/antennas.rpt]
puts "repair_route: $antenna_nets nets break the antenna rules ([elapsed])"

# Connect the new cells
global_connect
check_placement_against_input routing

# Stop on a signal net without wires
set unrouted 0
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "repair_route: [$net getName] has no wires"
        }
        incr unrouted
    }
}
if {$unrouted} {
    error "repair_route: $unrouted nets are not routed"
}
puts "repair_route: every signal net is routed"

# Report the result
set violations [drt::detailed_route_num_drvs]
puts "repair_route: ROUTER VIOLATIONS $violations, antenna nets $antenna_nets (reports $out/drc.rpt and $out/antennas.rpt)"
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
report_corners "repair_route: after routing"
report_violations "after routing" fanout_after_routing.rpt
foreach corner {slow fast} {
    puts "repair_route: worst setup and hold paths at the $corner corner"
    report_checks -scenes $corner -path_delay max -format end -group_path_count 5 -digits 3
    report_checks -scenes $corner -path_delay min -format end -group_path_count 5 -digits 3
}
puts "repair_route: done ([elapsed])"
