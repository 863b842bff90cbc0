# Floorplan and scan targets
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/global_place/$top.odb"}]
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "check: $database"

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "pass $message"
}

# Starting utilization over the placer's rows, and over all rows with the pin rows
source flow/pin_queries.tcl
set rows 0.0
set pin_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
    if {[pin_row $row]} {
        set pin_rows [expr {$pin_rows + $area}]
    } else {
        set rows [expr {$rows + $area}]
    }
}
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property eq "NULL"} {
    fail "the database does not record the synthesized cell area"
} else {
    set start [expr {[$property getValue] / $rows}]
    set message [format "starting utilization %.2f%% over %.0f um2 of the placer's rows, target at least 48%%" \
        [expr {100 * $start}] $rows]
    if {$start >= 0.48 && $utilization >= 0.48} { pass $message } else { fail $message }
    puts [format "info starting utilization %.2f%% over all %.0f um2 of rows, %.0f um2 of them pin rows" \
        [expr {100 * [$property getValue] / ($rows + $pin_rows)}] [expr {$rows + $pin_rows}] $pin_rows]
}

# Keep-outs
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set halo_x [expr {round($keepout_x * $dbu)}]
set halo_y [expr {round($keepout_y * $dbu)}]
set short 0
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || min([$halo xMin], [$halo xMax]) < $halo_x || min([$halo yMin], [$halo yMax]) < $halo_y} {
        fail "[$inst getName] has no keep-out of $keepout_x by $keepout_y um"
        incr short
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo_x}]
    set y1 [expr {[$box yMin] - $halo_y}]
    set x2 [expr {[$box xMax] + $halo_x}]
    set y2 [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        if {[pin_row $row]} continue
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
            fail "row [$row getName] reaches into the keep-out of [$inst getName]"
            incr short
            break
        }
    }
}
if {!$short} { pass "[llength $macros] macros keep $keepout_x um (west, east) and $keepout_y um (south, north) clear of the placer's rows" }

# Pin rows hold only pin cells, taps and fillers, with no free site
set intruders 0
set pin_boxes [lmap row [lsearch -all -inline -not [lmap row [$block getRows] {expr {[pin_row $row] ? $row : ""}}] ""] {$row getBBox}]
set filled 0.0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach pin_box $pin_boxes {
        if {[$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] && [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
            if {![regexp {^pin_(buffer|diode|tie|fill)_\d+$|^pin_row_\d+_tap_\d+$} [$inst getName]]} {
                fail "[$inst getName] stands in a pin row"
                incr intruders
            }
            set filled [expr {$filled + [$box getDX] * double([$box getDY])}]
            break
        }
    }
}
set pin_area [expr {[tcl::mathop::+ 0.0 {*}[lmap box $pin_boxes {expr {[$box dx] * double([$box dy])}}]]}]
if {$filled < $pin_area} {
    fail [format "the pin rows keep %.0f um2 of free sites" [expr {($pin_area - $filled) / ($dbu * $dbu)}]]
} elseif {!$intruders} {
    pass "[llength $pin_boxes] pin rows hold only pin cells, taps and fillers"
}

# SRAM inputs driven from within reach
# Each input's driver must stand within pin_check_reach of a met3 pin or pin_check_reach_met4 of a met4 pin,
# measured from the pin to the driver's output pin, and a tie cell within tie_check_reach, since its output
# brings no diffusion.
set tie_limit [expr {round($tie_check_reach * $dbu)}]
set far 0
set worst 0
set inputs [sram_inputs]
foreach iterm $inputs {
    lassign [$iterm getAvgXY] found x y
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        }
    }
    if {$driver eq ""} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
        incr far
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    set worst [expr {max($worst, $distance)}]
    set limit [expr {round(([pin_layer $iterm] eq "met4" ? $pin_check_reach_met4 : $pin_check_reach) * $dbu)}]
    if {[string match *conb* [[[$driver getInst] getMaster] getName]]} {
        set limit $tie_limit
    }
    if {$distance > $limit} {
        fail [format "%s/%s is driven from %.1f um away by %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [expr {$distance / double($dbu)}] [[$driver getInst] getName]]
        incr far
    }
}
if {!$far} {
    pass [format "%d SRAM inputs driven from within %.0f um of met3 pins and %.0f um of met4 pins (tie cells %.0f um), the farthest from %.1f um" \
        [llength $inputs] $pin_check_reach $pin_check_reach_met4 $tie_check_reach [expr {$worst / double($dbu)}]]
}

# SRAM outputs to their nearest loads, reported only
# The read data is not buffered at the pins, since the read-to-update path has no room for a buffer.
set worst 0
set worst_name ""
set outputs [sram_outputs]
foreach iterm $outputs {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
        if {$other eq $iterm || ![$other isInputSignal]} continue
        lassign [$other getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $worst} {
        set worst $nearest
        set worst_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
puts [format "info %d SRAM outputs, the farthest nearest load %.1f um from %s" [llength $outputs] \
    [expr {$worst / double($dbu)}] $worst_name]

# Macro rows and orientations
set order 0
foreach {row entries} $macro_rows {
    set previous_x ""
    foreach entry $entries {
        lassign $entry pattern orient
        set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
        if {[llength $found] != 1} {
            fail "macro pattern $pattern matches [llength $found] macros"
            continue
        }
        set inst [$block findInst [lindex $found 0]]
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] stands in [$inst getOrient], planned $orient"
        } else {
            pass "[$inst getName] stands in $orient in the $row row"
        }
        set x [[$inst getBBox] xMin]
        if {$previous_x ne "" && $x <= $previous_x} {
            fail "[$inst getName] is out of west-to-east order in the $row row"
        }
        set previous_x $x
        set row_y($row) [[$inst getBBox] yMin]
    }
}
if {$row_y(top) > $row_y(middle) && $row_y(middle) > $row_y(bottom)} {
    pass "macro rows stand from north to south as planned"
} else {
    fail "macro rows are out of north-to-south order"
}

# Pin sides
set die [$block getDieArea]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {planned patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $planned
            }
        }
    }
    if {$side eq ""} {
        fail "port $name has no planned side"
        incr misplaced
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
            set layer [[$box getTechLayer] getName]
            set expected [expr {$side in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
            if {![dict get $on $side] || $layer ne $expected} {
                fail "port $name lies off the $side edge or off $expected"
                incr misplaced
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        fail "port $name is not placed"
        incr misplaced
    }
    incr counted
}
if {!$misplaced} { pass "$counted ports on their planned sides" }

# Routing layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$signal_layers eq "met1-met4" && $lowest eq "met1" && $highest eq "met4"} {
    pass "signals route on $lowest to $highest"
} else {
    fail "signals route on $lowest to $highest (setting $signal_layers), planned met1 to met4"
}
set over 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
            incr over
        }
    }
}
if {$over} { fail "$over signal wire shapes lie above met4" } else { pass "no signal wire above met4" }

# Scan flops
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        incr plain
    } elseif {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL"} {
            fail "[$inst getName] has no scan enable"
        }
    }
}
if {$plain || ![llength $scan_flops]} {
    fail "$plain plain flops and [llength $scan_flops] scan flops"
} else {
    pass "[llength $scan_flops] scan flops and no plain flop"
}

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[regexp {__(buf|clkbuf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

# Scan chains
# The ring flops are matched as database instances, since the database keeps the escapes of bus-bit names and
# the timer drops them. Matched by name, chain 6 passed here with 67 ring flops in it.
set ring_insts [dict create]
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
    dict set ring_insts [sta::sta_to_db_inst $cell] 1
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ending ""
    while {1} {
        set loads [scan_loads $net]
        set flops [lsearch -all -inline -not -glob [lmap load $loads {expr {[string match *dbInst* $load] ? $load : ""}}] ""]
        set ports [lsearch -all -inline -glob [lmap load $loads {expr {[string match *dbBTerm* $load] ? [$load getName] : ""}}] scan_out*]
        if {[llength $flops] > 1} {
            fail "chain $chain forks after [llength $flops] scan inputs"
            break
        }
        if {![llength $flops]} {
            set ending [join $ports]
            break
        }
        set last [lindex $flops 0]
        dict set domains [expr {[dict exists $ring_insts $last] ? "ring" : "core"}] 1
        incr length
        set net [[$last findITerm Q] getNet]
        if {$length > [llength $scan_flops]} {
            fail "chain $chain loops"
            break
        }
    }
    set domain_names [dict keys $domains]
    if {$ending ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$ending' after $length flops, not at scan_out\[$chain\]"
    } elseif {$domain_names ne [expr {$chain == 7 ? "ring" : "core"}]} {
        fail "chain $chain holds the $domain_names domains"
    } elseif {[string match *stage1* [[[$last findITerm Q] getNet] getName]]} {
        fail "chain $chain ends on a synchronizer's first stage"
    } else {
        pass "chain $chain holds $length $domain_names flops from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    incr chained $length
}
if {$chained != [llength $scan_flops]} {
    fail "the chains hold $chained of [llength $scan_flops] scan flops"
}

# Verdict
if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: floorplan and scan targets met"
