# Revision-2 ECO
source flow/settings.tcl
source flow/checks.tcl
source flow/legalize.tcl
source flow/antennas.tcl

# Work on one thread, except in detailed routing
# From one base, runs on several threads parted at the first incremental global route, and runs on one thread
# wrote equal routes but databases whose new nets stood in a different order, which the router then followed.
# On one thread, and with address randomization off (make runs the stage under setarch -R), the databases
# written before each route are equal (runs/eco_repeat.rst).
set_thread_count 1
set base_db [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "$build/route/$top.odb"}]
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) ne "" && $::env(ECO_TRIAL) ne "0"}]
set out [expr {$trial ? "$build/eco/trial" : "$build/eco"}]
set stage [expr {$trial ? "eco_trial" : "eco"}]
if {[info exists ::env(ECO_OUT)] && $::env(ECO_OUT) ne ""} {
    set out $::env(ECO_OUT)
}
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
    set stage $::env(ECO_STAGE)
}
file mkdir $out
set start [clock seconds]

proc elapsed {} {
    format "%.1f min" [expr {([clock seconds] - $::start) / 60.0}]
}

# Read the views and the base database
# The SRAMs have a typical view only, so the same file serves both corners.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "$stage: base $base_db"

# Read the constraints as the flow times them after the tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
set_max_delay [expr {3 * [get_property [get_clocks core_clk] period]}] -ignore_clock_latency \
    -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use [concat $dont_use $delay_cells]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layers $clock_wire_layers

# Tell signal nets from supplies
proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# Tell the nets of the tie cells, which the new cells share with the whole block
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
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

# Report the bank reads into the update and bypass registers
proc report_update_paths {label} {
    set bank_data [get_pins u_model/u_bank*/dout1*]
    set update_inputs [get_pins {u_model/update_word*_reg/D u_model/bypass_word*_reg/D}]
    set path [lindex [find_timing_paths -from $bank_data -to $update_inputs -path_delay max -scenes slow] 0]
    puts [format "%s: %s, bank read to update setup slack %.3f ns at %s" $::stage $label \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s, %s setup WNS %.3f ns, hold WNS %.3f ns" $::stage $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }

    # Count the failing setup endpoints at slow, and those that pass on the base
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
        -scenes slow] {
        lappend failing [get_full_name [get_property $path endpoint]]
    }
    if {![info exists ::base_failing]} {
        set ::base_failing $failing
    }
    set new_failing 0
    foreach endpoint $failing {
        if {$endpoint ni $::base_failing} {
            incr new_failing
        }
    }
    puts "$::stage: $label, [llength $failing] setup endpoints fail at slow, $new_failing of them pass on the base"
}

# Find the fill
proc fill_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sky130_fd_sc_hd__decap_* $master] || [string match sky130_fd_sc_hd__fill_* $master]}
}

# Write the base netlist for the cone takeover
# Cells without logic are left out, as in the final netlist.
set physical_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*}
write_verilog -remove_cells $physical_cells $out/base.v

# Find the changed cones
set patched_netlist [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$build/eco/synth/$top.v"}]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts "$stage: cone takeover from $patched_netlist"
# Random patterns can miss a change that needs a rare input, such as a request for this node during a reply,
# so the units named in ECO_PROVE have every sink proved with z3.
set proved_units [expr {[info exists ::env(ECO_PROVE)] ? $::env(ECO_PROVE) : ""}]
exec $python flow/eco_cones.py --liberty $slow_lib --base $out/base.v --patched $patched_netlist \
    --prove {*}$proved_units --patch $out/patch.tcl >@ stdout 2>@ stderr
source $out/patch.tcl

# Time the base
# A routed base is timed on its own extracted parasitics. An unrouted one is routed globally here, with the
# settings of the global route stage, and timed on that route.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
if {$trial} {
    global_route -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
    report_update_paths "base on global-route parasitics"
} else {
    set base_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/closure"}]
    foreach corner {slow fast} {
        read_spef -corner $corner $base_spef/$corner.spef
    }
    report_update_paths "base on extracted parasitics"
}

# Remove the fill, keeping its places
# The decap cells are class CORE, which remove_fillers leaves in place, so fill goes by master.
set fill_cells {}
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
        lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "$stage: [llength $fill_cells] fill cells removed"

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
puts "$stage: [dict size $cells] cells and [dict size $routed_nets] routed nets recorded"

# Open incremental global routing
global_route -start_incremental -congestion_iterations 10

# Find a base cell or net by its name in the written netlist
# The database keeps the brackets of some flattened names escaped (update_word\[0\]\[5\]_reg), and the
# netlist writer drops the escapes, so both forms are tried.
proc eco_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc eco_inst {name} {
    set inst [eco_find Inst $name]
    if {$inst eq "NULL"} {
        error "$::stage: no cell $name"
    }
    return $inst
}

proc eco_iterm {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$::stage: no pin $pin on $name"
    }
    return $iterm
}

proc eco_net {name} {
    set net [eco_find Net $name]
    if {$net eq "NULL"} {
        error "$::stage: no net $name"
    }
    return $net
}

# Add the copied cells and their nets
foreach entry $eco_nets {
    if {[$block findNet [lindex $entry 0]] ne "NULL"} {
        error "$stage: the base already has a net named [lindex $entry 0]"
    }
    odb::dbNet_create $block [lindex $entry 0]
}
set added {}
foreach cell $eco_cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "$stage: no master $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$stage: the base already has a cell named $name"
    }
    lappend added [odb::dbInst_create $block $master $name]
}
foreach connection $eco_connections {
    lassign $connection name pin net_name
    [eco_iterm $name $pin] connect [eco_net $net_name]
}

# Find the driver of every net whose loads move
set old_drivers [dict create]
foreach reconnection $eco_reconnections {
    lassign $reconnection name pin net_name
    set old_net [[eco_iterm $name $pin] getNet]
    if {$old_net eq "NULL" || [dict exists $old_drivers $net_name]} continue
    foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict set old_drivers $net_name [[$iterm getInst] getLocation]
        }
    }
}

# Move the changed sinks to their new nets
foreach reconnection $eco_reconnections {
    lassign $reconnection name pin net_name
    set iterm [eco_iterm $name $pin]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
}

# Remove the dead base cells and their nets
set emptied {}
foreach entry $eco_removed {
    set inst [eco_inst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
            lappend emptied $net
        }
    }
    odb::dbInst_destroy $inst
}
set dead_nets 0
foreach net [lsort -unique $emptied] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
puts "$stage: [llength $eco_registers] registers take new cones, [llength $added] cells added,\
    [llength $eco_removed] removed, $dead_nets nets removed"

# Place each new driver of moved loads where their old driver is
# The net then keeps the span of the base net, whose driver placement and repair chose for it.
set anchored [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $old_drivers [$net getName]]} {
            $inst setLocation {*}[dict get $old_drivers [$net getName]]
            $inst setPlacementStatus PLACED
            dict set anchored [$inst getName] 1
        }
    }
}
puts "$stage: [dict size $anchored] new cells placed at the drivers of the loads they take"

# Place each tap and inverter of a base net at that net's driver
# It then drives the new loads of the net over their span, and the base driver sees only a short wire more.
set taps 0
foreach inst $added {
    if {![string match *eco_tap_* [$inst getName]] && ![string match *eco_inverter_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                dict set anchored [$inst getName] 1
                incr taps
            }
        }
    }
}
puts "$stage: $taps taps and inverters placed at the drivers of their base nets"

# Place each other new cell at the cells it drives, or else at the cells that drive it
# A new cell sits in the path between those, and its loads are the registers or the cells placed at the old
# drivers. Nets of more than 16 pins (the bypass hits, the selects) are left out, because their middle lies
# far from every pin. Cells that drive only new cells take the places found for those, so the pass runs
# several times.
proc placed_pins {inst net direction} {
    set locations {}
    if {$net eq "NULL" || ![signal_net $net] || [tie_net $net] || [llength [$net getITerms]] > 16} {
        return $locations
    }
    foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        if {($direction eq "load" && [$other isInputSignal]) || ($direction eq "driver" && [$other isOutputSignal])} {
            lappend locations [$other_inst getLocation]
        }
    }
    return $locations
}

foreach pass {1 2 3 4 5 6} {
    foreach inst $added {
        if {[dict exists $anchored [$inst getName]]} continue
        set loads {}
        set drivers {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend loads {*}[placed_pins $inst [$iterm getNet] load]
            } elseif {[$iterm isInputSignal]} {
                lappend drivers {*}[placed_pins $inst [$iterm getNet] driver]
            }
        }
        set locations [expr {[llength $loads] ? $loads : $drivers}]
        if {![llength $locations]} continue
        set x 0
        set y 0
        foreach location $locations {
            incr x [lindex $location 0]
            incr y [lindex $location 1]
        }
        $inst setLocation [expr {$x / [llength $locations]}] [expr {$y / [llength $locations]}]
        $inst setPlacementStatus PLACED
    }
}

# Legalize the new cells around the locked ones
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "$stage: [llength $locked] unchanged cells locked"
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Count the cells as sign-off counts them
# Sign-off's figure counts the added cells and the base cells that moved, resized or not, and leaves the
# antenna diodes out, as it does fill.
proc signoff_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells $name]} {
            if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
                incr count
            }
            continue
        }
        lassign [dict get $::cells $name] master x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            incr count
        }
    }
    return $count
}

# Split the slow selects into two levels of NAND gates
# The final select of each moved bit is a mux2, which took 0.62 ns into 0.042 pF at the slow corner on the
# eleventh pass, and two NAND2 levels take about half of that. Each new mux2 on a path under the slack limit
# becomes NAND2(NAND2(A1, S), NAND2B(S, A0)), two cells more, where the NAND2B's inverted input takes the
# select. The worst paths go first, and the split stops where sign-off would count more than eco_cell_budget
# cells added or moved. The 18 cells left of the limit of 300 are for later repairs, which add buffers and
# resized cells that legalization moves (run e6: 13 in three rounds after its split stopped at 287).
set eco_cell_budget 282
proc split_slow_selects {label slack_limit} {
    set block [ord::get_db_block]
    set new_cells [signoff_count]
    set muxes [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 \
        -slack_max $slack_limit -scenes slow] {
        set slack [get_property $path slack]
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            if {[dict exists $::cells [$inst getName]] ||
                ![string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} continue
            if {![dict exists $muxes [$inst getName]] || [dict get $muxes [$inst getName]] > $slack} {
                dict set muxes [$inst getName] $slack
            }
        }
    }
    set nand [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_2]
    set nand_b [[ord::get_db] findMaster sky130_fd_sc_hd__nand2b_2]
    set split 0
    foreach {name slack} [lsort -real -stride 2 -index 1 $muxes] {
        if {$new_cells + 2 > $::eco_cell_budget} {
            puts "$::stage: $label, the cell budget stops the split at $name ([format %.3f $slack] ns)"
            break
        }

        # Replace the mux by the three gates at its place
        # The nets are named apart from the gates, since a net named as a cell turns its SPEF nodes
        # (net:index) into that cell's pins.
        set mux [$block findInst $name]
        lassign [lmap pin {A1 A0 S X} {[$mux findITerm $pin] getNet}] high_input low_input select output
        set location [$mux getLocation]
        odb::dbInst_destroy $mux
        set high_net [odb::dbNet_create $block ${name}_high_y]
        set low_net [odb::dbNet_create $block ${name}_low_y]
        foreach {suffix master pins} [list \
            high $nand [list A $high_input B $select Y $high_net] \
            low $nand_b [list A_N $select B $low_input Y $low_net] \
            join $nand [list A $high_net B $low_net Y $output]] {
            set gate [odb::dbInst_create $block $master ${name}_$suffix]
            foreach {pin net} $pins {
                [$gate findITerm $pin] connect $net
            }
            $gate setLocation {*}$location
            $gate setPlacementStatus PLACED
        }
        incr new_cells 2
        incr split
        puts [format "%s: %s, %s split at %.3f ns" $::stage $label $name $slack]
    }
    puts "$::stage: $label, $split selects split into NAND gates, $new_cells cells added or moved by sign-off's count"
}

# Repair the new paths
# The new cells come at the patched netlist's sizes, placed where the rows had room, so their nets are longer
# than synthesis saw. Every cell that is not new or on a net of a new cell is held by dont_touch while the
# resizer runs, and so is every net without a free cell, so that it sizes and buffers only the new paths.
# Buffering reconnects the loads of the net it splits, so the loads of the new nets are free too, since a held
# load stops the resizer at once (RSZ-3006). The other nets of the free cells stay free, because sizing a
# cell reconnects its pins (ODB-0372). Timing repair only sizes up, since its buffering also splits those
# nets. It works to a margin of 0.3 ns, because the global route of the changed nets after repair took up to
# 0.4 ns of their slack on placement 34. Legalization then moves only what repair added or resized.
proc repair_new_paths {label} {
    set block [ord::get_db_block]
    set free_cells [dict create]
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $::cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![signal_net $net] || [tie_net $net]} continue
            dict set free_nets [$net getName] 1
            foreach other [$net getITerms] {
                if {![[[$other getInst] getMaster] isBlock]} {
                    dict set free_cells [[$other getInst] getName] 1
                }
            }
        }
    }
    set held_cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
        set held 1
        foreach iterm [$net getITerms] {
            if {[dict exists $free_cells [[$iterm getInst] getName]]} {
                set held 0
                break
            }
        }
        if {$held} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    puts "$::stage: $label, repair may change [dict size $free_cells] cells"
    report_update_paths "$label, before repair"
    split_slow_selects $label 0.1

    # Repair slew and capacitance to 80% of their limits
    # The split gives each select net two loads a bit, and its placement estimate fell short of its routed
    # wires (run e5c: the u[1] tap of the model at 362 fF against 353 fF, 68 pins at 1.612 ns against 1.5 ns).
    # A base net whose driver is free but whose loads are held cannot take a buffer, and the resizer stops on it
    # with RSZ-3006 (trial on base s5: u_registers/_1457_, whose load u_registers/_4114_ was held). Such a net
    # is kept from repair for this step only and the repair runs again, since the sizing that follows needs it
    # free.
    set kept_nets {}
    while {[catch {tee -variable log {repair_design -max_utilization 85 -slew_margin 20 -cap_margin 20}} message]} {
        if {$message ne "RSZ-3006" || [llength $kept_nets] >= 20 ||
            ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $log -> name] ||
            [set net [$block findNet $name]] eq "NULL"} {
            error $message
        }
        $net setDoNotTouch 1
        lappend kept_nets $net
        puts "$::stage: $label, $name has held loads, kept from repair_design"
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }

    # Free the base cells on the failing paths for sizing
    # The base keeps no failing path, so every path under 0 ns runs through the ECO. Its base gates were sized
    # for the base's loads, and the ECO's wires can load them more (eleventh pass: a nand3_2 into 0.032 pF took
    # 0.40 ns, and the and2_4 behind its 0.45 ns slew 0.46 ns). Timing repair only sizes up, so their nets are
    # freed for the resized pins alone.
    set held_cell_names [dict create]
    foreach inst $held_cells {
        dict set held_cell_names [$inst getName] 1
    }
    set held_net_names [dict create]
    foreach net $held_nets {
        dict set held_net_names [$net getName] 1
    }
    set freed 0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 4 -slack_max 0 \
        -scenes slow] {
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] && [dict exists $held_cell_names [$inst getName]] &&
                ![[$inst getMaster] isSequential] && ![string match clock* [$inst getName]]} {
                $inst setDoNotTouch 0
                incr freed
                foreach inst_term [$inst getITerms] {
                    set net [$inst_term getNet]
                    if {$net ne "NULL" && [dict exists $held_net_names [$net getName]]} {
                        $net setDoNotTouch 0
                    }
                }
            }
        }
    }
    puts "$::stage: $label, $freed base cells on failing paths freed for sizing"
    repair_timing -setup -sequence sizeup -setup_margin 0.3 -max_utilization 85 -max_passes 10
    report_update_paths "$label, after repair"
    # Free only what this step held, since the pin and port nets stay kept from repair
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # Legalize what repair added or resized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::cells $name] && [lindex [dict get $::cells $name] 0] eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    legalize
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    keep_cell_limit $label
}

# Keep the stage within the cell limit
# Timing repair sizes base cells up, and legalization moves those that no longer fit, which sign-off counts.
# While the count is over eco_cell_limit, the moved base cells go back to their base master and place, those
# with the most slack first, and the new and resized cells are legalized again round them. On runs F5 and F6
# the second routed repair took the count from 287 to 304, 27 of them such cells. The limit leaves 4 cells of
# the 300 for the antenna rounds, which can resize a gate.
set eco_cell_limit 296
proc keep_cell_limit {label} {
    set block [ord::get_db_block]
    set reverted 0
    for {set pass 1} {$pass <= 3} {incr pass} {
        set excess [expr {[signoff_count] - $::eco_cell_limit}]
        if {$excess <= 0} break
        sta::worst_slack_cmd max
        set moved {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $::cells $name]} continue
            lassign [dict get $::cells $name] master x y orient
            if {[$inst getLocation] eq [list $x $y] && [$inst getOrient] eq $orient} continue
            set slack 1e9
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                    set value [get_property $pin slack_max]
                    if {[string is double -strict $value]} {
                        set slack [expr {min($slack, $value)}]
                    }
                }
            }
            lappend moved [list $inst $slack $master $x $y $orient]
        }
        if {![llength $moved]} break
        foreach entry [lrange [lsort -real -decreasing -index 1 $moved] 0 [expr {$excess - 1}]] {
            lassign $entry inst slack master x y orient
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation $x $y
            incr reverted
        }

        # Legalize round the base cells at their base masters
        # Resized base cells stay free, since one that grew in place can cover the place of a cell put back.
        set locked {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $::cells $name] && [lindex [dict get $::cells $name] 0] eq [[$inst getMaster] getName] &&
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
    if {$reverted} {
        puts "$::stage: $label, $reverted moved base cells put back to keep within $::eco_cell_limit cells,\
            [signoff_count] by sign-off's count"
    }
}

# Count the changed cells
# A resized cell that legalization moved is counted as moved too, as sign-off's frozen check counts it.
proc count_changes {} {
    set block [ord::get_db_block]
    set inserted 0
    set resized 0
    set moved 0
    set resized_moved 0
    set moved_names {}
    set ::changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells $name]} {
            incr inserted
            lappend ::changed_cells $inst
            continue
        }
        lassign [dict get $::cells $name] master x y orient
        set shifted [expr {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient}]
        if {[[$inst getMaster] getName] ne $master} {
            incr resized
            incr resized_moved $shifted
            lappend ::changed_cells $inst
        } elseif {$shifted} {
            incr moved
            lappend ::changed_cells $inst
            lappend moved_names [format "%s from %.2f %.2f to %.2f %.2f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
                {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
        }
    }
    set removed [expr {[dict size $::cells] + $inserted - [llength [$block getInsts]]}]
    puts "$::stage: ECO CELLS added $inserted, removed $removed, resized $resized, moved $moved,\
        resized and moved $resized_moved, added or moved [expr {$inserted + $moved + $resized_moved}],\
        [signoff_count] by sign-off's count"
    if {$moved} {
        error "$::stage: legalization moved $moved unchanged cells: [join [lrange $moved_names 0 9] {, }]"
    }
}

# Repair on placement estimates
# The nets of the new cells are estimated from placement and the rest keep their extracted parasitics. A
# trial estimates every net from placement, since the parasitics of its global route cannot be mixed with
# estimates (EST-0104).
if {$trial} {
    estimate_parasitics -placement
} else {
    est::set_parasitics_src placement
}
repair_new_paths "ECO placed"
count_changes

# Check the placement without the tie cells' padding
# The legalizer can leave a new tie cell flush against a locked neighbour, where its padding cannot be kept (on
# the pin-row floorplan a tie of the model against a diode in the east column), and the finish stage lets fill
# abut the tie cells anyway.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Check the edited netlist against the patched one
# Every sink is compared in simulation, and those of the changed units are proved with z3.
set units [lsort -unique [concat $proved_units [lmap entry $eco_registers {file dirname [lindex $entry 0]}]]]
write_verilog -remove_cells $physical_cells $out/check.v
exec $python flow/eco_cones.py --liberty $slow_lib --base $out/check.v --patched $patched_netlist --check \
    --prove {*}$units >@ stdout 2>@ stderr
puts "$stage: the edited netlist matches the patched netlist"

# Destroy the wires of every net whose pins changed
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
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "$stage: wires of $destroyed nets destroyed, [dict size $touched_nets] nets to route ([elapsed])"

# Save the edited design ahead of routing when asked
# ECO_STOP_BEFORE_ROUTE compares two runs from one base: the stage writes the edited design, routes it
# globally, writes the guides and the database, and stops before detailed routing.
set stop_before_route [expr {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) ne ""}]
if {$stop_before_route} {
    write_def $out/edited.def
}

# Close incremental global routing
global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
if {$stop_before_route} {
    write_guides $out/before_route.guide
    write_db $out/before_route.odb
    write_def $out/before_route.def
    puts "$stage: stopped before detailed routing ([elapsed])"
    exit
}

# Time the trial on global-route parasitics, and stop there
if {$trial} {
    estimate_parasitics -global_routing
    report_update_paths "ECO on global-route parasitics"

    # Repair again on the global route, and route the changes
    # The placement estimate misses the detours of the global route, as in the global route stage, so weak
    # new gates are left driving long routed wires (an o21ai_0 into 0.057 pF on placement 34).
    global_route -start_incremental -allow_congestion -congestion_iterations 10
    repair_new_paths "ECO on global-route parasitics"
    count_changes
    global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
    estimate_parasitics -global_routing
    report_update_paths "ECO routed again after repair"
    foreach {pin source} {S "u\[1\]" A0 "the warm-up result"} {
        set path [lindex [find_timing_paths -through [get_pins u_model/eco*/$pin] -path_delay max -scenes slow] 0]
        puts [format "%s: ECO routed again after repair, %s into the selects, setup slack %.3f ns at %s" $stage $source \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    report_checks -from [get_pins u_model/u_bank*/dout1*] \
        -to [get_pins {u_model/update_word*_reg/D u_model/bypass_word*_reg/D}] -path_delay max -scenes slow \
        -fields {slew capacitance fanout} -digits 3
    write_db $out/$top.odb
    puts "$stage: done ([elapsed])"
    exit
}

# Copy the signal wires of a routed database into the design
# Any via that the router made comes too.
proc take_wires {file} {
    set block [ord::get_db_block]
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $file
    set routed_block [[$routed getChip] getBlock]
    foreach via [$routed_block getVias] {
        if {[$block findVia [$via getName]] eq "NULL"} {
            odb::dbVia_copy $block $via
        }
    }
    set copied 0
    foreach net [$routed_block getNets] {
        set target [$block findNet [$net getName]]
        if {$target eq "NULL"} {
            error "$::stage: routed net [$net getName] is not in the design"
        }
        if {[$target getWire] ne "NULL"} {
            odb::dbWire_destroy [$target getWire]
        }
        if {[$net getWire] eq "NULL"} continue
        [odb::dbWire_create $target] append [$net getWire]
        incr copied
    }
    odb::dbDatabase_destroy $routed
    return $copied
}

# Route in a process of its own
# The router does not repeat inside this session: two runs with equal databases and guides parted at the first
# track assignment, while two routers started afresh on the written database wrote equal results
# (runs/eco_repeat.rst). The design is therefore written, routed by flow/eco_route.tcl in a new process, and
# every signal wire of its result is copied back.
set route_round 0
set routed_db ""
proc route_changes {options} {
    incr ::route_round
    set input $::out/route_in.odb
    set ::routed_db $::out/route_out.odb
    write_db $input
    puts "$::stage: detailed route $::route_round in its own process ([elapsed])"
    set log [exec env ECO_ROUTE_IN=$input ECO_ROUTE_OUT=$::routed_db ECO_ROUTE_OPTIONS=$options \
        openroad -no_init -exit flow/eco_route.tcl 2>@ stderr]
    puts $log
    if {![regexp {eco_route: the router left (\d+) violations} $log -> ::route_violations]} {
        error "$::stage: the router's process reported no violation count"
    }
    file delete $input
    puts "$::stage: wires of [take_wires $::routed_db] nets taken back from the router ([elapsed])"
}

# Route the changed nets
# DETAIL_ROUTE_ITERATIONS ends the router at that iteration, counted from 0, for a base whose own route is
# unfinished, where the router would otherwise go on with every old violation.
set route_options [list -output_drc $out/drc.rpt -drc_report_iter_step 5 -verbose 1]
set bounded [expr {[info exists ::env(DETAIL_ROUTE_ITERATIONS)] && $::env(DETAIL_ROUTE_ITERATIONS) ne ""}]
if {$bounded} {
    lappend route_options -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS)
    puts "$stage: the router ends at iteration $::env(DETAIL_ROUTE_ITERATIONS)"
}
route_changes $route_options
puts "$stage: the router left $::route_violations violations ([elapsed])"

# Extract both corners of the routed block
set rule_files [dict create slow max fast min]
# Extraction rewrites the wires that it reads and drops the router's patches, and a router started on such
# wires stopped with DRT-1010 (a wire that is not orthogonal), so the routed wires are taken back afterwards.
proc extract_corners {prefix} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $::rule_files $corner].calibre
        write_spef $::out/$prefix$corner.spef
    }
    if {$::routed_db ne ""} {
        take_wires $::routed_db
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::out/$prefix$corner.spef
    }
}

# Repair again on the extracted parasitics, and route the changes again
# The first repair sees the new nets on placement estimates only. On placement 34 it left a tap of 21 loads
# at its first size, and the routed ECO missed setup by 0.5 ns. The nets that this repair changes are
# estimated from placement and the others keep their extracted values, as in the routed repair stage.
# Every net of a cell that it adds, resizes or moves loses its wires. Returns the nets routed again.
proc repair_routed {label prefix} {
    set block [ord::get_db_block]
    extract_corners $prefix
    report_update_paths "$label, before its repair"
    set routed_cells [dict create]
    foreach inst [$block getInsts] {
        dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set routed_terminals [dict create]
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] ne "NULL"} {
            dict set routed_terminals [$net getName] [net_terminals $net]
        }
    }
    global_route -start_incremental -congestion_iterations 10
    est::set_parasitics_src placement
    repair_new_paths $label
    count_changes
    set rerouted [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_cells $name] &&
            [dict get $routed_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name terminals} $routed_terminals {
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_terminals $net] ne $terminals} {
            dict set rerouted $name $net
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$::stage: $label, [dict size $rerouted] nets to route again ([elapsed])"
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    route_changes $::route_options
    puts "$::stage: $label, the router left $::route_violations violations ([elapsed])"
    dict keys $rerouted
}
# Repair antennas on the rerouted wires, and route again
# Rerouted long nets can break the antenna rules again, so repair and routing alternate, three rounds at most
# unless ANTENNA_ROUNDS says otherwise. Every placed cell is locked. Every net over the ratio gets diodes, base
# nets too, since the router reroutes base nets beside the ECO's (eleventh pass: two base nets of the model
# broke the rule and the rounds, kept to the ECO's own nets, left them). A bounded route ends with the
# router's own violations, which antenna repair cannot clear, so it only reports the antennas.
set antenna_limit [expr {$bounded ? 0 : $antenna_round_limit}]
proc repair_eco_antennas {label} {
    set block [ord::get_db_block]
    set rounds 0
    while {[set antenna_nets [check_antennas]] && $rounds < $::antenna_limit} {
        incr rounds
        puts "$::stage: $label, antenna round $rounds on $antenna_nets nets"
        if {![repair_antennas_in_place "$::stage: $label, antenna round $rounds"]} {
            puts "$::stage: $label, antenna repair found nothing to change"
            break
        }

        # Rename the new diodes that took the name of a removed base cell
        # A round names each diode after the first free index, which can be that of a base diode that the ECO
        # removed with its cone, and the new diode would then count as that base cell moved (ninth pass:
        # gate_diode_518, from the top row's east gap to the model's rows).
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match gate_diode_* $name] || ![dict exists $::cells $name]} continue
            lassign [dict get $::cells $name] master x y orient
            if {[$inst getLocation] ne [list $x $y]} {
                $inst rename eco_$name
                puts "$::stage: new diode $name renamed eco_$name, since the name was a removed base cell's"
            }
        }
        route_changes $::route_options
        puts "$::stage: $label, the router left $::route_violations violations after antenna round $rounds"
    }
}

# Repair timing and antennas at least twice on the routed wires
# On the sixth pass the ECO's update paths read +0.178 ns after the second repair and -0.019 ns once the
# rerouted and repaired nets were extracted, so the second repair reads the wires that the first one left.
# The antenna rounds follow each repair, since a repair reroutes nets too (eleventh pass: two nets over the
# ratio after the last repair, with no round left to take them).
repair_routed "ECO routed" first_route_
repair_eco_antennas "ECO routed"
if {!$bounded} {
    repair_routed "ECO routed again" second_route_
    repair_eco_antennas "ECO routed again"

    # Repair up to twice more while the final wires still fail
    # On the eleventh pass's base the second repair left one endpoint at -0.004 ns, on run e5c a select net
    # was over its slew and capacitance limits, and on run e6 the third repair started from -0.034 ns. The wires
    # are extracted in a session of their own, since extraction drops the router's patches, and the sign-off
    # routing check then found 1,743 met3 areas under the minimum. A round starts only while sign-off's count
    # leaves 4 cells of the limit for its buffers and moved cells (run e6: 3 cells a round).
    set repairs {{} {} second third fourth}
    set repair 2
    while 1 {
        set check_db $out/[lindex $repairs $repair]_route.odb
        write_db $check_db
        set check_log [exec env ECO_CHECK_DB=$check_db openroad -no_init -exit flow/eco_check.tcl 2>@ stderr]
        if {![regexp {eco_check: slow setup WNS (-?[0-9.]+) ns} $check_log -> worst]} {
            error "$stage: the setup check of the [lindex $repairs $repair] repair printed no slack"
        }
        if {![regexp {eco_check: (\d+) slew and (\d+) capacitance violations} $check_log -> slew capacitance]} {
            error "$stage: the electrical check of the [lindex $repairs $repair] repair printed no counts"
        }
        puts [format "%s: after the %s repair, slow setup WNS %.3f ns, %d slew and %d capacitance violations" \
            $stage [lindex $repairs $repair] $worst $slew $capacitance]
        if {$worst >= 0 && !$slew && !$capacitance} break
        if {$repair == 4 || [signoff_count] > $eco_cell_limit} {
            puts "$stage: no repair round left, with [signoff_count] cells by sign-off's count"
            break
        }
        incr repair
        repair_routed "ECO routed a [lindex $repairs $repair] time" [lindex $repairs $repair]_route_
        repair_eco_antennas "ECO routed a [lindex $repairs $repair] time"
    }
}
set antenna_nets [check_antennas -report_file $out/antennas.rpt]
puts "$stage: $antenna_nets nets break the antenna rules ([elapsed])"

# Put the old fill back where it still fits, then fill the rest
# Fill may abut the tie cells, as in the finish stage, so their legalization padding is dropped first.
# The old fill keeps its names and places, so that only the gaps around the new cells and diodes get new
# fill. New cells are looked up by row.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set rows [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fill the places of the removed cells as well
# On the fifth pass three-site gaps left by removed cells broke nwell.2a in the east column. A span of no width
# marks the row without covering any old fill.
dict for {name entry} $cells {
    if {[$block findInst $name] eq "NULL"} {
        lassign $entry master x y orient
        dict lappend rows $y [list $x $x]
    }
}
set restored 0
foreach entry $fill_cells {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}

# Fill the gaps of the rows that hold new cells
# The filler placer takes cells of the filler masters for fill that it may cover, so on top of the old fill
# it fills every gap again. The few rows with new cells are therefore filled here, widest cell first.
set fill_masters {}
foreach name {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1} {
    set master [[ord::get_db] findMaster $name]
    lappend fill_masters [list [$master getWidth] $master]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
        dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set new_fill 0
set fill_name 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set y [$row_box yMin]
    if {![dict exists $rows $y]} continue
    set site [$row getSpacing]
    set spans [lsort -integer -index 0 [dict get $row_cells $y]]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    set x [$row_box xMin]
    foreach span $spans {
        lassign $span span_min span_max
        if {$span_max <= [$row_box xMin] || $span_min >= [$row_box xMax] && $span_max > $span_min} continue
        while {$span_min - $x >= $site} {
            foreach entry $fill_masters {
                lassign $entry width master
                if {$width <= $span_min - $x} break
            }
            while {[$block findInst ECO_FILLER_$fill_name] ne "NULL"} {
                incr fill_name
            }
            set inst [odb::dbInst_create $block $master ECO_FILLER_$fill_name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr new_fill
            set x [expr {$x + $width}]
        }
        set x [expr {max($x, $span_max)}]
    }
}
set fill 0
foreach inst [$block getInsts] {
    if {[fill_cell $inst]} {
        incr fill
    }
}
puts "$stage: $restored of [llength $fill_cells] fill cells put back, $new_fill new"

# Connect and check
global_connect
check_placement -verbose
check_macros
check_supplies
set unrouted 0
foreach net [$block getNets] {
    if {[signal_net $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        if {$unrouted < 10} {
            puts "$stage: [$net getName] has no wires"
        }
        incr unrouted
    }
}
if {$unrouted} {
    error "$stage: $unrouted nets are not routed"
}
puts "$stage: ROUTER VIOLATIONS $::route_violations, antenna nets $antenna_nets"
report_design_area

# Write the netlists, the DEF and the database
write_verilog -remove_cells $physical_cells $out/$top.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $out/${top}_power.v
write_def $out/$top.def
write_db $out/$top.odb

# Extract both corners and time the ECO
extract_corners ""
report_parasitic_annotation
report_update_paths "ECO on extracted parasitics"
puts "$stage: done ([elapsed])"
