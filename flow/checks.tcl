# Flow checks

# Read the SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "constraints: $sdc: $message"
    }
    set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
    if {$warnings} {
        error "constraints: $sdc gave $warnings warnings"
    }
    puts "constraints: $sdc read without warnings"
}

# Stop on unconstrained endpoints, unclocked registers and missing port delays
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    set problems [regexp -all -line {^Warning: .*$} $log]
    if {$problems} {
        error "constraints: check_setup found $problems problems"
    }
    puts "constraints: every endpoint is constrained"
}

# Stop on a macro outside the core, off the grid, in a wrong orientation or overlapping another one
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        if {![$inst isFixed]} {
            error "macros: $name is not placed and fixed"
        }
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            error "macros: $name has no keep-out"
        }
        set x1 [expr {[$box xMin] - [$halo xMin]}]
        set y1 [expr {[$box yMin] - [$halo yMin]}]
        set x2 [expr {[$box xMax] + [$halo xMax]}]
        set y2 [expr {[$box yMax] + [$halo yMax]}]
        if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
            error "macros: $name and its keep-out reach beyond the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macros: $name lies off the manufacturing grid"
        }
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180} && ![$master getSymmetryR90]} {
            error "macros: $name stands in $orient, which its LEF does not allow"
        }
        if {($orient in {MX R180} && ![$master getSymmetryX]) || ($orient in {MY R180} && ![$master getSymmetryY])} {
            error "macros: $name stands in $orient, which its LEF does not allow"
        }
        foreach other $boxes {
            lassign $other other_name ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                error "macros: $name and $other_name overlap with their keep-outs"
            }
        }
        lappend boxes [list $name $x1 $y1 $x2 $y2]
    }
    puts "macros: [llength $boxes] macros placed legally"
}

# Stop on a supply pin without a net of its kind
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are unconnected"
    }
    puts "supplies: every supply pin is connected"
}
