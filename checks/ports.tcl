# Port register check
source [file join [file dirname [info script]] common.tcl]

run_check ports {
    set build [setting BUILD build]
    set database [need_file [setting CHECK_DB $build/route/rans_enc.odb]]
    set limit_um [setting PORT_REACH 100.0]
    source flow/settings.tcl
    source flow/pin_queries.tcl
    puts "ports: reading $database"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }
    set dbu [$block getDbUnitsPerMicron]
    set limit [expr {round($limit_um * $dbu)}]

    # Measure each stream port's nearest register
    set registered 0
    set far {}
    set without {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set stream 0
        foreach pattern $stream_ports {
            if {[string match $pattern $name]} {
                set stream 1
            }
        }
        if {!$stream} continue
        if {[$bterm getNet] eq "NULL"} {
            error "port $name has no net"
        }
        set registers [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
        if {![llength $registers]} {
            lappend without $name
            continue
        }
        incr registered
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} {
            error "port $name is not placed"
        }
        set nearest ""
        foreach inst $registers {
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $limit} {
            lappend far [list $name [expr {$nearest / double($dbu)}]]
        }
    }
    if {!$registered} {
        error "no stream port reaches a register"
    }

    # Report
    puts "ports: [llength $without] stream ports have no register of their own: [lsort -dictionary $without]"
    set far [lsort -real -decreasing -index 1 $far]
    foreach entry [lrange $far 0 9] {
        puts [format "ports: %s has its nearest register %.1f um away" {*}$entry]
    }
    puts [format "ports: %d of %d registered stream ports have a register within %.0f um" \
        [expr {$registered - [llength $far]}] $registered $limit_um]
    if {[llength $far]} {
        error [format "%d stream ports have no register within %.0f um, the farthest %.1f um (%s)" [llength $far] \
            $limit_um [lindex $far 0 1] [lindex $far 0 0]]
    }
}
