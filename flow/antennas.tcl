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
