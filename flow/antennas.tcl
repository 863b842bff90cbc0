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

# Insert diodes with every placed cell locked, and open the wires of the nets that got one
# The diodes then go to free sites beside their gates and no other cell moves. On placement 34 an unlocked
# round moved enough cells to put a clean route back at 40,572 violations. The wires of each repaired net
# are destroyed, so that incremental global routing gives it guides that reach its diodes. The caller routes
# the opened nets. Returns the number of diodes inserted.
proc repair_antennas_in_place {label {only_nets {}}} {
    set block [ord::get_db_block]
    set locked {}
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    release_fences
    global_route -start_incremental -congestion_iterations 10
    set failed [catch {repair_antennas sky130_fd_sc_hd__diode_2} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed && $message ne "DPL-0036"} {
        error $message
    }

    # Remove the diodes that found no free site
    # The legalizer reaches 500 sites across and 100 rows up or down, and some pins lie farther than that
    # from any free site. Their nets are left as they are and stay in the count of violations.
    set dropped 0
    if {$failed} {
        foreach name [placement_failures] {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && ![dict exists $cells $name]} {
                odb::dbInst_destroy $inst
                incr dropped
            }
        }
        puts "$label: $dropped diodes found no free site and were removed"
    }

    # Keep only the diodes on the nets named, when a list is given
    # The ECO repairs the nets that it routed, and leaves the base's own nets as the base left them.
    if {[llength $only_nets]} {
        set kept [dict create]
        foreach name $only_nets {
            dict set kept $name 1
        }
        set foreign 0
        foreach inst [$block getInsts] {
            if {[dict exists $cells [$inst getName]]} continue
            set net [[lindex [$inst getITerms] 0] getNet]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    set net [$iterm getNet]
                }
            }
            if {$net eq "NULL" || ![dict exists $kept [$net getName]]} {
                odb::dbInst_destroy $inst
                incr foreign
            }
        }
        puts "$label: $foreign diodes on other nets removed"
    }

    # Open the repaired nets
    set nets [dict create]
    set diodes 0
    foreach inst [$block getInsts] {
        if {[dict exists $cells [$inst getName]]} continue
        incr diodes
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
proc insert_gate_diodes {report label} {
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
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set copy 0} {$copy < $count} {incr copy} {
            set diode [odb::dbInst_create $block $master gate_diode_$index]
            incr index
            [$diode findITerm DIODE] connect [$iterm getNet]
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
            odb::dbInst_destroy $diode
            incr removed
        } else {
            incr kept
        }
    }
    puts "$label: $kept diodes placed, $removed without a site within 50 um taken out"
    return $kept
}
