# Clock tree construction

# Find the bands of rows
# A band is a run of abutting rows of equal extent, such as a channel between macro rows or a strip beside
# them. Buffers stay inside the band of their loads, so that no clock net is estimated across a macro. The
# pin rows are left out, since they are kept for the pin cells.
proc row_bands {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        if {[string match pin_row_* [$row getName]]} continue
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set bands {}
    foreach row [lsort -integer -index 1 $rows] {
        lassign $row x0 y0 x1 y1
        set joined 0
        for {set i 0} {$i < [llength $bands]} {incr i} {
            lassign [lindex $bands $i] bx0 by0 bx1 by1
            if {$bx0 == $x0 && $bx1 == $x1 && $by1 == $y0} {
                lset bands $i 3 $y1
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend bands $row
        }
    }
    return $bands
}

# Find the nearest point inside a band
# Returns the band's index and the point in dbu, kept 20 um from the band's ends and a row below its top.
proc band_point {x y {only ""}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set margin [expr {20 * $dbu}]
    set row [expr {round($::row_height * $dbu)}]
    set best {}
    set index 0
    foreach band $::clock_bands {
        lassign $band x0 y0 x1 y1
        if {$only eq "" || $only == $index} {
            set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
            set py [expr {min(max($y, $y0), $y1 - $row)}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $index $px $py]
            }
        }
        incr index
    }
    return [lrange $best 1 end]
}

# Split points into groups
# Each group holds at most size points within a half-perimeter of span dbu. A group is cut across its longer
# side, so that the parts hold whole multiples of size where the count decides.
proc split_points {points size span} {
    set count [llength $points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set cut [expr {max(1, $count * ($parts / 2) / $parts)}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [split_points [lrange $sorted $cut end] $size $span]
}

# Find the timing pin of a database pin
proc timing_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insert a clock buffer ahead of some loads of a net
# Returns the new instance, whose output net is marked as a clock net.
proc insert_clock_buffer {net loads cell x y name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pins [lmap iterm $loads {timing_pin $iterm}]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
        -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]]
    [[$inst findITerm X] getNet] setSigType CLOCK
    return $inst
}

# Drive groups of loads from buffers
# The loads of each band are split into groups, and each group gets a buffer at its centre, or at the point
# given. Returns the inputs of the new buffers, which take the loads' place on the net.
proc buffer_level {net loads size span cell name {at ""} {spread 0.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set by_band {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        dict lappend by_band [lindex [band_point $x $y] 0] [list $x $y $iterm]
    }
    set inputs {}
    dict for {band points} $by_band {
        foreach group [split_points $points $size [expr {$span * $dbu}]] {
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
            if {[llength $at]} {
                # Spread the buffers from the point towards their loads, by a quarter of the way and at most
                # spread um, within the point's band, so that they do not pile up on one spot
                lassign $at at_x at_y
                set limit [expr {$spread * $dbu}]
                set x [expr {$at_x + max(-$limit, min($limit, ($x - $at_x) / 4.0))}]
                set y [expr {$at_y + max(-$limit, min($limit, ($y - $at_y) / 4.0))}]
                lassign [band_point [expr {round($x)}] [expr {round($y)}] [lindex [band_point $at_x $at_y] 0]] band x y
            } else {
                lassign [band_point $x $y $band] band x y
            }
            set inst [insert_clock_buffer $net [lmap point $group {lindex $point 2}] $cell $x $y $name]
            lappend inputs [$inst findITerm A]
        }
    }
    return $inputs
}

# List the loads of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Strip the hierarchy from a cell's name
# A buffer put ahead of a single pin takes the hierarchy of that pin's instance into its name.
proc local_name {inst} {
    lindex [split [$inst getName] /] end
}

# Tell the clock cells built here
proc tree_cell {inst} {
    string match clock_* [local_name $inst]
}

# Measure the late rising clock arrival at a pin at one corner, in ns
proc clock_arrival {pin corner} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no clock arrival at [get_full_name $pin] at the $corner corner"
    }
    return $latest
}

# Find the latest clock arrival under a tree cell, or at a sink, at the slow corner
# The SRAM clock pins are left out unless asked for, since they have plans of their own.
proc latest_arrival {iterm {macros 0}} {
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
        if {!$macros && [[$inst getMaster] isBlock]} {
            return 0.0
        }
        return [clock_arrival [timing_pin $iterm] slow]
    }
    set latest 0.0
    foreach load [net_loads [[$inst findITerm X] getNet]] {
        set latest [expr {max($latest, [latest_arrival $load $macros])}]
    }
    return $latest
}

# Find the padding cell ahead of a pin, if any
proc pad_ahead {iterm} {
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match clock_pad* [local_name [$driver getInst]]]} {
            return [$driver getInst]
        }
    }
    return ""
}

# Padding cells, each with its delay into one clock buffer at ss
set clock_padding {
    sky130_fd_sc_hd__clkbuf_2 0.25
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.42
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.85
}

# Parasitics that the tree is balanced on
set clock_parasitics placement
proc estimate_clock_wires {} {
    estimate_parasitics -$::clock_parasitics
}

# Put a padding cell ahead of a pin
# Padding is edited in the database, not by the resizer: once the design is routed, the resizer's buffer
# insertion stops with EST-0104 after any cell of the tree has been swapped or removed.
proc insert_pad {iterm cell x y} {
    set block [ord::get_db_block]
    set index 1
    while {[$block findInst clock_pad$index] ne "NULL"} {
        incr index
    }
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_pad$index]
    set net [odb::dbNet_create $block clock_pad_net$index]
    $net setSigType CLOCK
    set feed [$iterm getNet]
    $iterm disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm X] connect $net
    $iterm connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    return $pad
}

# Take a padding cell out
# Its loads go back on the net that feeds it.
proc remove_pad {pad} {
    set feed [[$pad findITerm A] getNet]
    set net [[$pad findITerm X] getNet]
    foreach iterm [net_loads $net] {
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
}

# Pad an early subtree, or shorten the padding of a late one
# Padding cells go ahead of the tree cell or sink, the slowest that does not overshoot the missing delay by
# more than 30 ps, down to the smallest one for 70% of its delay. A late subtree loses each padding cell
# ahead of it whose removal leaves it nearer the target, and the next one is swapped for a faster cell.
# Returns the number of cells added, removed or swapped.
proc pad_subtree {iterm missing} {
    set chosen ""
    foreach {cell delay} $::clock_padding {
        if {$delay <= $missing + 0.03 || ($chosen eq "" && $missing >= 0.7 * $delay)} {
            set chosen $cell
        }
    }
    if {$chosen ne ""} {
        lassign [$iterm getAvgXY] found x y
        lassign [band_point $x $y] band x y
        set pad [insert_pad $iterm $chosen $x $y]
        return [expr {1 + [pad_subtree [$pad findITerm A] [expr {$missing - [dict get $::clock_padding $chosen]}]]}]
    }
    set changes 0
    set cells [dict keys $::clock_padding]
    while {$missing < -0.06} {
        set pad [pad_ahead $iterm]
        if {$pad eq ""} {
            break
        }
        set master [[$pad getMaster] getName]
        set delay [dict get $::clock_padding $master]
        if {$delay < -2.0 * $missing} {
            remove_pad $pad
            incr changes
            set missing [expr {$missing + $delay}]
            continue
        }
        set index [lsearch $cells $master]
        if {$index > 0} {
            $pad swapMaster [[ord::get_db] findMaster [lindex $cells [expr {$index - 1}]]]
            incr changes
        }
        break
    }
    return $changes
}

# Clock cells that a padding cell can be swapped for in place, with their delay into one clock buffer at ss
# The delays are the Liberty's at 0.15 ns of input slew and 12 fF of load.
set clock_tuning {
    sky130_fd_sc_hd__clkbuf_2 0.26
    sky130_fd_sc_hd__clkbuf_1 0.30
    sky130_fd_sc_hd__clkdlybuf4s18_2 0.41
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.44
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.46
    sky130_fd_sc_hd__clkdlybuf4s18_1 0.48
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.56
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.93
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.96
}

# Swap the padding cell next to a pin in place, or take it out
# Only cells no wider than the one in place are taken, so that no cell moves. A padding cell stands beside
# the pin that it drives, so the pin joins the feeding net's route where the cell's input was. Returns 1 when
# the cell was swapped or taken out.
proc tune_padding {iterm missing} {
    set pad [pad_ahead $iterm]
    if {$pad eq ""} {
        return 0
    }
    set master [$pad getMaster]
    set wanted [expr {[dict get $::clock_tuning [$master getName]] + $missing}]
    set best [$master getName]
    set error [expr {abs($missing)}]
    foreach {cell delay} [concat {none 0.0} $::clock_tuning] {
        if {$cell ne "none" && [[[ord::get_db] findMaster $cell] getWidth] > [$master getWidth]} {
            continue
        }
        if {abs($wanted - $delay) < $error - 0.02} {
            set best $cell
            set error [expr {abs($wanted - $delay)}]
        }
    }
    if {$best eq [$master getName]} {
        return 0
    }
    if {$best eq "none"} {
        remove_pad $pad
    } else {
        $pad swapMaster [[ord::get_db] findMaster $best]
    }
    return 1
}

# Find the latest arrival under a tree cell without the padding cells ahead of it
proc unpadded_arrival {iterm} {
    set first $iterm
    while {[set pad [pad_ahead $first]] ne ""} {
        set first [$pad findITerm A]
    }
    set padding [expr {[clock_arrival [timing_pin $iterm] slow] - [clock_arrival [timing_pin $first] slow]}]
    expr {[latest_arrival $iterm] - $padding}
}

# List the inputs of one level's tree cells
proc level_inputs {level} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${level}\\d+\$" [local_name $inst]]} {
            lappend inputs [$inst findITerm A]
        }
    }
    return $inputs
}

# Balance one level of the tree
# Pads each subtree below the level's cells towards the target arrival at the slow corner. Returns the
# earliest and latest arrival under the level before padding, and the number of cells added or swapped.
proc balance_level {level target} {
    set inputs [level_inputs $level]
    sta::worst_slack_cmd max
    set latest [lmap iterm $inputs {latest_arrival $iterm}]
    set changes 0
    foreach iterm $inputs arrival $latest {
        incr changes [pad_subtree $iterm [expr {$target - $arrival}]]
    }
    estimate_clock_wires
    list [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest] $changes
}

# Pad the SRAM clock pins to their planned arrival
# A bank pin's plan is the registers' mean arrival less the bank advance, any other pin's the mean. The banks
# are padded ahead of their spokes, beside the root, towards their latest pin, and then each SRAM pin at the
# buffer of its own, banks too, so that no bank pin stays early behind a later one on its spoke (on the
# eleventh pass banks 2 and 3 ended 0.55 and 0.61 ns before their plan). Returns the registers' mean arrival
# and the number of changes.
proc balance_srams {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
            lappend arrivals [clock_arrival $pin slow]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set changes 0
    foreach iterm [level_inputs clock_bank] {
        set planned [expr {$mean - [dict get $::bank_clock_advance slow]}]
        incr changes [pad_subtree $iterm [expr {$planned - [latest_arrival $iterm 1]}]]
    }
    estimate_clock_wires
    sta::worst_slack_cmd max
    foreach iterm [level_inputs clock_sram] {
        set sram [[lindex [net_loads [[[$iterm getInst] findITerm X] getNet]] 0] getInst]
        set planned $mean
        if {[string match $::bank_instances [$sram getName]]} {
            set planned [expr {$mean - [dict get $::bank_clock_advance slow]}]
        }
        incr changes [pad_subtree $iterm [expr {$planned - [latest_arrival $iterm 1]}]]
    }
    estimate_clock_wires
    list $mean $changes
}
