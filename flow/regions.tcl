# Placement regions of the coding lanes

# Each lane holds over a quarter of the logic, and a lane spread over both channels ties them together with
# hundreds of nets through the gaps between macros. Each lane is therefore fenced next to its reverse buffer's
# read port. Lane 1 takes the pocket east of the reciprocal slices, under its buffer's east end. Lane 0 takes
# the east part of the upper channel, under its buffer. The other units
# place freely around them.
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

# Sum the standard-cell area of the cells whose names match
proc cell_area_of {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $pattern [$inst getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        }
    }
    return $area
}

# Find the channel edges from the macro rows
set core [$block getCoreArea]
set halo_x [expr {round($keepout_x * $dbu)}]
set halo_y [expr {round($keepout_y * $dbu)}]
set top_floor [expr {[tcl::mathfunc::min {*}[lmap inst $row_macros(top) {lindex [box_of $inst] 1}]] - $halo_y}]
set middle_floor [expr {[tcl::mathfunc::min {*}[lmap inst $row_macros(middle) {lindex [box_of $inst] 1}]] - $halo_y}]
set middle_roof [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(middle) {lindex [box_of $inst] 3}]] + $halo_y}]
set middle_east [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(middle) {lindex [box_of $inst] 2}]] + $halo_x}]
set bottom_roof [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(bottom) {lindex [box_of $inst] 3}]] + $halo_y}]
set bottom_east [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(bottom) {lindex [box_of $inst] 2}]] + $halo_x}]
set channel_height [expr {($top_floor - $middle_roof) / double($dbu)}]

# Keep the east end of the upper channel for the register bank
# The ring node and the register bank stand in the top row's east gap under the ring pins, the return unpacker
# in the middle row's east gap under the s_ret pins. What the top gap's rows cannot hold of the register bank at
# the fence utilization is kept free at the east end of the upper channel, east of lane 0.
set top_east [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(top) {lindex [box_of $inst] 2}]] + $halo_x}]
set top_gap_area [expr {max(0, [$core xMax] - $top_east) * ([$core yMax] - $top_floor) / double($dbu * $dbu)}]
set register_area [cell_area_of *u_registers/*]
set reserve_width [expr {max(0.0, $register_area / $lane_utilization - $top_gap_area) / $channel_height}]
set lane0_east [expr {[$core xMax] - round($reserve_width * $dbu)}]

# Size lane 0's share of the upper channel
# The fence starts as far west as the lane needs at the fence utilization, counted from the register bank's
# share. A lane's multiplier is denser in pins than the rest of the logic and grows more in repair.
set lane0_width [expr {[cell_area_of *u_lane0/*] / $lane_utilization / $channel_height}]
set lane0_west [expr {$lane0_east - round($lane0_width * $dbu)}]

# Size lane 1's share of the lower channel
# Lane 1 runs along the lower channel from the east edge, over the slices' port 1 pins and under its reverse
# buffer's read port. In the pocket east of the slices its multiplier overflowed global routing (placement 7),
# because the pocket has routing bands on two sides only, while a channel has them above and below.
set lower_height [expr {($middle_floor - $bottom_roof) / double($dbu)}]
set lane1_width [expr {[cell_area_of *u_lane1/*] / $lane_utilization / $lower_height}]
set lane1_west [expr {[$core xMax] - round($lane1_width * $dbu)}]

# Fence the lanes
# Each fence is one rectangle, since the global placer judges a fence's room by its bounding box and diverged
# on an L-shaped fence whose box took in a slice. The pocket east of the slices is left to the word merger,
# the register bank and the filler, beside the m_code pins.
fence lane0 *u_lane0* [list [list $lane0_west $middle_roof $lane0_east $top_floor]]
fence lane1 *u_lane1* [list [list $lane1_west $bottom_roof [$core xMax] $middle_floor]]
puts [format "regions: lane 0 from x %.1f to %.1f um, %.1f um kept east of it for the register bank" \
    [expr {$lane0_west / double($dbu)}] [expr {$lane0_east / double($dbu)}] $reserve_width]
puts [format "regions: lane 1 from x %.1f um to the east edge" [expr {$lane1_west / double($dbu)}]]
