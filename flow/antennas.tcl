# Antenna repair in place

# Rounds of repair on routed wires
# ANTENNA_ROUNDS sets another limit, 0 to report the violations only, so that a route whose antenna rounds
# do not converge can still be taken through repair and sign-off for its other checks.
set antenna_round_limit [expr {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne "" ? $::env(ANTENNA_ROUNDS) : 3}]

# List the cells that fail the placement checks
proc placement_failures {} {
    set failed [catch {tee -quiet -variable report {check_placement -verbose}} message]
    if {$failed && $message ne "DPL-0033"} {
        error $message
    }
    set cells {}
    foreach line [split $report \n] {
        if {[regexp {^ (\S+)$} $line -> name]} {
            lappend cells $name
        }
    }
    if {$failed && ![llength $cells]} {
        error "check_placement failed without naming a cell"
    }
    lsort -unique $cells
}

# Repair the routed nets over the antenna ratio with diodes beside their gates
# Every other cell stays locked, and the wires of each repaired net are destroyed, so that incremental global
# routing gives it guides that reach its diodes. The caller routes the opened nets. On placement 34 an
# unlocked round moved enough cells to put a clean route back at 40,572 violations, and repair_antennas
# with every cell locked put 2,697 diodes on 721 nets, after which the router still had 140 violations after
# 43 iterations. With only_nets, the diodes go on those nets alone, since the ECO repairs the nets that it
# routed and leaves the base's own nets as the base left them. Returns the number of diodes inserted.
proc repair_antennas_in_place {label {only_nets {}}} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
    }
    release_fences
    global_route -start_incremental -congestion_iterations 10
    set report $::out/antennas_round.rpt
    check_antennas -report_file $report
    set diodes [insert_gate_diodes $report $label $only_nets]

    # Open the repaired nets
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$label: $diodes diodes inserted on [dict size $nets] nets, their wires destroyed"
    global_route -end_incremental -allow_congestion -congestion_iterations 10 -verbose
    return $diodes
}

# Put diodes beside the gates that the global routes leave over the antenna ratio
# Each gate over the ratio gets one diode, or two where the ratio is over 2,500, since a diode raises a
# side-area limit of 400 to about 2,770 and a second one adds little. Every other cell is locked, and a
# diode that lands farther than 50 um from its gate is taken out again, since its own wire would then add
# to the ratio. On placement 37 repair_antennas put 2,706 diodes on the 1,065 gates over the ratio.
# Returns the number of diodes that stay.
proc insert_gate_diodes {report label {only_nets {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Read the gates over the ratio and the worst ratio of each
    set gates [dict create]
    set channel [open $report]
    set pin ""
    set ratio 0
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
            set pin [string map {\\ ""} $pin]
            continue
        }
        if {[string match *VIOLATED* $line]} {
            set count [expr {$ratio > 2500 ? 2 : 1}]
            if {![dict exists $gates $pin] || [dict get $gates $pin] < $count} {
                dict set gates $pin $count
            }
            continue
        }
        regexp {area ratio:\s+([0-9.]+)} $line -> ratio
    }
    close $channel

    # Find each gate's pin in the database
    set kept_nets [dict create]
    foreach name $only_nets {
        dict set kept_nets $name 1
    }
    set iterms [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                dict set iterms $name/[[$iterm getMTerm] getName] $iterm
            }
        }
    }

    # Lock the placed cells and drop the diodes on their gates
    set cells [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set diodes {}
    set index 0
    dict for {pin count} $gates {
        if {![dict exists $iterms $pin]} {
            error "$label: no pin $pin in the database"
        }
        set iterm [dict get $iterms $pin]
        if {[llength $only_nets] && ![dict exists $kept_nets [[$iterm getNet] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set copy 0} {$copy < $count} {incr copy} {
            while {[$block findInst gate_diode_$index] ne "NULL"} {
                incr index
            }
            set diode [odb::dbInst_create $block $master gate_diode_$index]
            set net [$iterm getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$diode findITerm DIODE] connect $net
            $net setDoNotTouch $held
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            lappend diodes [list $diode $x $y]
        }
    }
    puts "$label: [llength $diodes] diodes for [dict size $gates] gates"

    # Legalize the diodes alone
    set failed [catch {detailed_placement -max_displacement {200 20}} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed && $message ne "DPL-0036"} {
        error $message
    }
    set unplaced {}
    if {$failed} {
        set unplaced [placement_failures]
    }

    # Take out the diodes that found no site near their gate
    set kept 0
    set removed 0
    foreach entry $diodes {
        lassign $entry diode x y
        lassign [$diode getLocation] diode_x diode_y
        set distance [expr {(abs($diode_x - $x) + abs($diode_y - $y)) / double($dbu)}]
        if {[$diode getName] in $unplaced || $distance > 50} {
            set net [[$diode findITerm DIODE] getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            odb::dbInst_destroy $diode
            $net setDoNotTouch $held
            incr removed
        } else {
            incr kept
        }
    }
    puts "$label: $kept diodes placed, $removed without a site within 50 um taken out"
    return $kept
}

# Route, and route again past DRT-1231
# On a routed block the router can stop with DRT-1231 (a pin without access point) on nets that the stage did
# not touch, as in round 2 of the routed repair on clean9 and in the closure stage on clean11. The wires of the
# nets that the message names are destroyed too and the router runs again, twice at most.
proc route_past_pin_access {stage options} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -variable log [list detailed_route {*}$options]} message]} {
            return
        }
        if {$message ne "DRT-1231" || $attempt > 2} {
            error $message
        }
        set nets [dict create]
        foreach line [split $log \n] {
            if {![string match *DRT-1231* $line]} continue
            # Split on spaces rather than as a list, so that escaped brackets stay in a name (records_out\[1\]_reg)
            foreach word [split [string map {( { } ) { } , { }} $line] " "] {
                set net [$block findNet $word]
                if {$net eq "NULL"} {
                    set iterm [$block findITerm $word]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
        if {![dict size $nets]} {
            error "$stage: DRT-1231 names no routed net"
        }
        dict for {name net} $nets {
            odb::dbWire_destroy [$net getWire]
        }
        puts "$stage: DRT-1231 on [dict keys $nets], their wires destroyed, routing again"
    }
}
