# ECO detailed route
source flow/settings.tcl
set_thread_count $threads
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set options $::env(ECO_ROUTE_OPTIONS)

# Route, and route again past DRT-1231
# On a routed block the router can stop with DRT-1231 (a pin without access point) on nets that the ECO did not
# touch. The wires of the nets that the message names are destroyed too and the router runs again, twice at most.
for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route {*}$options]} message]} {
        break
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
        error "eco_route: DRT-1231 names no routed net"
    }
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: DRT-1231 on [dict keys $nets], their wires destroyed, routing again"
}

# Save the routed design
write_db $::env(ECO_ROUTE_OUT)
puts "eco_route: the router left [drt::detailed_route_num_drvs] violations"
