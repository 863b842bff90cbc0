# Placement regions and row bands

# The rows are cut so that they add up to the starting utilization where the logic needs them: each channel
# keeps a band in its middle, leaving routing bands along the macros' pins, each east gap keeps rows at the
# east edge beside its pins, and a west pocket keeps a box of rows. A lane can be fenced at full height in
# the east part of a channel; the settings fence none, since fences stalled global placement.

# Shrink a box to whole sites and rows
# The legalizer cannot use a row that a fence covers only in part.
proc snap_to_rows {box} {
    set core [[ord::get_db_block] getCoreArea]
    set site [expr {round($::site_width * $::dbu)}]
    set row [expr {round($::row_height * $::dbu)}]
    lassign [lmap value $box {expr {int($value)}}] x1 y1 x2 y2
    set x1 [expr {[$core xMin] + ($x1 - [$core xMin] + $site - 1) / $site * $site}]
    set y1 [expr {[$core yMin] + ($y1 - [$core yMin] + $row - 1) / $row * $row}]
    set x2 [expr {[$core xMin] + ($x2 - [$core xMin]) / $site * $site}]
    set y2 [expr {[$core yMin] + ($y2 - [$core yMin]) / $row * $row}]
    list $x1 $y1 $x2 $y2
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc fence {name pattern boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[snap_to_rows $box]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "regions: $pattern matches no cells"
    }
    set area 0.0
    foreach box [lmap box $boxes {snap_to_rows $box}] {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($::dbu * $::dbu)}]
    }
    puts [format "regions: %s holds %d cells in %.0f um2" $name $count $area]
}

# Sum the standard-cell area of the cells whose names match, with every flop as its scan twin
# The scan stage swaps each flop for its twin, which is larger, so the rows are sized for the twins.
proc scan_area_of {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match $pattern [$inst getName]]} continue
        if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_\d+)$} [$master getName] -> kind]} {
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    return $area
}

# Sum the area of the rows that a box holds
proc row_area_in {x1 y1 x2 y2} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set dx [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set dy [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + $dx * double($dy) / ($::dbu * $::dbu)}]
        }
    }
    return $area
}

# Cut the part of every row inside a box out of it
proc clear_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ($x1 - $origin_x) / $step)}]
        set east_start [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
        set east_sites [expr {max(0, ($origin_x + $count * $step - $east_start) / $step)}]
        if {$west_sites * $step >= 14 * $::dbu} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites * $step >= 14 * $::dbu} {
            odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Find the channels from the macro rows
set core [$block getCoreArea]
set halo_x [expr {round($keepout_x * $dbu)}]
set halo_y [expr {round($keepout_y * $dbu)}]
proc row_extent {row side} {
    set values [lmap inst $::row_macros($row) {lindex [box_of $inst] [expr {$side eq "floor" ? 1 : 3}]}]
    expr {$side eq "floor" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}
dict set channel upper floor [expr {[row_extent middle roof] + $halo_y}]
dict set channel upper roof [expr {[row_extent top floor] - $halo_y}]
dict set channel lower floor [expr {[row_extent bottom roof] + $halo_y}]
dict set channel lower roof [expr {[row_extent middle floor] - $halo_y}]
foreach name {upper lower} {
    dict set channel $name height [expr {([dict get $channel $name roof] - [dict get $channel $name floor]) / double($dbu)}]
}

# Find the average density of the rows at the starting utilization
# Fences and free rows are sized alike, so that global placement sees no region denser than the rest.
set scan_area [scan_area_of *]
set row_target [expr {$cell_area / ($utilization + 0.002)}]
set row_density [expr {$scan_area / $row_target}]
puts [format "regions: %.0f um2 of cells with scan twins over %.0f um2 of rows, density %.3f" \
    $scan_area $row_target $row_density]

# Keep the east end of the upper channel for the register bank
# The ring node and the register bank stand in the top row's east gap under the ring pins. What the gap's rows
# cannot hold of them is kept free at the east end of the upper channel, east of the lane there.
set top_east [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(top) {lindex [box_of $inst] 2}]] + $halo_x}]
set top_gap_rows [row_area_in $top_east [dict get $channel upper roof] [$core xMax] [$core yMax]]
set register_area [expr {[scan_area_of *u_registers/*] + [scan_area_of *u_ring_node/*]}]
set reserve_width [expr {max(0.0, $register_area / $row_density - $top_gap_rows) / [dict get $channel upper height]}]

# Fence each lane at the east end of its channel
# A channel without a lane keeps its band along its whole length.
set lane_west [dict create upper [$core xMax] lower [$core xMax]]
foreach {lane name} $lane_channels {
    set floor [dict get $channel $name floor]
    set roof [dict get $channel $name roof]
    set east [$core xMax]
    if {$name eq "upper"} {
        set east [expr {$east - round($reserve_width * $dbu)}]
    }
    set length [expr {[scan_area_of *u_$lane/*] / $row_density / [dict get $channel $name height]}]
    set west [expr {$east - round($length * $dbu)}]
    dict set lane_west $name $west
    fence $lane *u_$lane/* [list [list $west $floor $east $roof]]
    puts [format "regions: %s in the %s channel from x %.1f to %.1f um, %.1f um tall" $lane $name \
        [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] [dict get $channel $name height]]
}

# Keep the rows of each east gap named for units at the east edge
# Such a gap holds the units beside their pins at the average density. Its west part is left to routing along
# the macro row's east side.
foreach {row patterns} $gap_units {
    set gap_west [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros($row) {lindex [box_of $inst] 2}]] + $halo_x}]
    set gap_floor [expr {$row eq "bottom" ? [$core yMin] : [row_extent $row floor] - $halo_y}]
    set gap_roof [expr {$row eq "top" ? [$core yMax] : [row_extent $row roof] + $halo_y}]
    set area 0.0
    foreach pattern $patterns {
        set area [expr {$area + [scan_area_of $pattern]}]
    }
    set gap_width [expr {$area / $row_density / (($gap_roof - $gap_floor) / double($dbu))}]
    set gap_edge [expr {[$core xMax] - round($gap_width * $dbu)}]
    if {$gap_edge > $gap_west} {
        clear_rows $gap_west $gap_floor $gap_edge $gap_roof
    }
    puts [format "regions: the %s row's east gap keeps %.1f um of rows at the east edge" $row \
        [expr {min($gap_width, ([$core xMax] - $gap_west) / double($dbu))}]]
}

# Keep rows for the units named for the west pocket of a row packed from the east
# The rows form one box in the middle of the pocket, sized at the average density.
set pocket_rows 0.0
foreach {row patterns} $pocket_units {
    set pocket_east [expr {[tcl::mathfunc::min {*}[lmap inst $row_macros($row) {lindex [box_of $inst] 0}]] - $halo_x}]
    set pocket_floor [expr {[row_extent $row floor] - $halo_y}]
    set pocket_roof [expr {[row_extent $row roof] + $halo_y}]
    set area 0.0
    foreach pattern $patterns {
        set area [expr {$area + [scan_area_of $pattern]}]
    }
    set width [expr {($pocket_east - [$core xMin]) / double($dbu)}]
    set height [expr {min(($pocket_roof - $pocket_floor) / double($dbu), $area / $row_density / $width)}]
    set middle [expr {($pocket_floor + $pocket_roof) / 2}]
    set half [expr {round($height / 2 * $dbu)}]
    clear_rows [$core xMin] $pocket_floor $pocket_east [expr {$middle - $half}]
    clear_rows [$core xMin] [expr {$middle + $half}] $pocket_east $pocket_roof
    puts [format "regions: the %s row's west pocket keeps %.1f x %.1f um of rows" $row $width $height]
}

# Size the row bands west of the lanes
# A channel's band holds the units named for it at the average density. A channel without units named takes
# what the rows then lack of the target, or no band where that is under four rows.
set band_area 0.0
set west_length 0.0
foreach name {upper lower} {
    set west_length [expr {$west_length + ([dict get $lane_west $name] - [$core xMin]) / double($dbu)}]
}
set rows_now [row_area_in [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set west_rows 0.0
foreach name {upper lower} {
    set west_rows [expr {$west_rows + [row_area_in [$core xMin] [dict get $channel $name floor] \
        [dict get $lane_west $name] [dict get $channel $name roof]]}]
}
set band_rows [expr {$row_target - ($rows_now - $west_rows)}]
set band_height {}
set rest_length 0.0
foreach name {upper lower} {
    set length [expr {([dict get $lane_west $name] - [$core xMin]) / double($dbu)}]
    if {[dict exists $band_units $name]} {
        set area 0.0
        foreach pattern [dict get $band_units $name] {
            set area [expr {$area + [scan_area_of $pattern]}]
        }
        dict set band_height $name [expr {$area / $row_density / $length}]
        set band_rows [expr {$band_rows - $area / $row_density}]
    } else {
        set rest_length [expr {$rest_length + $length}]
    }
}
# The upper channel keeps its full height of rows at its west end, where the symbol input stands beside its
# pins, and the bands give up that area.
set pocket_width [expr {min($symbol_pocket_width, ([dict get $lane_west upper] - [$core xMin]) / double($dbu))}]
if {$pocket_width > 0 && ![dict exists $band_height upper]} {
    set band_rows [expr {$band_rows - $pocket_width * [dict get $channel upper height]}]
    set rest_length [expr {$rest_length - $pocket_width}]
}
foreach name {upper lower} {
    if {![dict exists $band_height $name]} {
        dict set band_height $name [expr {$band_rows / $rest_length}]
    }
}

# Cut the rows outside the bands
# A band is a whole number of rows in the middle of the channel, rounded down, so that the rows stay within
# the target.
foreach name {upper lower} {
    set height [dict get $band_height $name]
    set west [dict get $lane_west $name]
    set floor [dict get $channel $name floor]
    set roof [dict get $channel $name roof]
    set levels {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $floor && [$box yMax] <= $roof && [$box xMin] < $west} {
            lappend levels [$box yMin]
        }
    }
    set levels [lsort -integer -unique $levels]
    set count [expr {int(floor($height / $row_height))}]
    if {$count < 4} {
        clear_rows [$core xMin] $floor $west $roof
        puts [format "regions: the %s channel keeps no rows west of x %.1f um, since its band of %.1f um would hold under four" \
            $name [expr {$west / double($dbu)}] $height]
        continue
    }
    set first [expr {max(0, ([llength $levels] - $count) / 2)}]
    set kept [lrange $levels $first [expr {$first + $count - 1}]]
    set low [lindex $kept 0]
    set high [expr {[lindex $kept end] + round($row_height * $dbu)}]
    set start [$core xMin]
    if {$name eq "upper" && $pocket_width > 0} {
        set start [expr {[$core xMin] + round($pocket_width / $site_width) * round($site_width * $dbu)}]
        puts [format "regions: the upper channel keeps its full height of rows west of x %.1f um" \
            [expr {$start / double($dbu)}]]
    }
    clear_rows $start $floor $west $low
    clear_rows $start $high $west $roof
    puts [format "regions: the %s channel keeps a band of %d rows west of x %.1f um" $name [llength $kept] \
        [expr {$west / double($dbu)}]]
}
