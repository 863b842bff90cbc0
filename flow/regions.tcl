# Placement regions of the coding lanes

# Each lane holds over a quarter of the logic, and a lane spread over both channels ties them together with
# hundreds of nets through the gaps between macros. Each lane is therefore fenced next to its reverse buffer's
# read port. Lane 1 takes the pocket east of the reciprocal slices, under its buffer's east end. Lane 0 takes
# the east part of the upper channel, under its buffer. The other units
# place freely around them.
proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc fence {name pattern boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box {expr {int($value)}}]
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
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + ($x2 - $x1) * ($y2 - $y1) / double($::dbu * $::dbu)}]
    }
    puts [format "regions: %s holds %d cells in %.0f um2" $name $count $area]
}

# Find the channel edges from the macro rows
set core [$block getCoreArea]
set halo_x [expr {round($keepout_x * $dbu)}]
set halo_y [expr {round($keepout_y * $dbu)}]
set top_floor [expr {[tcl::mathfunc::min {*}[lmap inst $row_macros(top) {lindex [box_of $inst] 1}]] - $halo_y}]
set middle_floor [expr {[tcl::mathfunc::min {*}[lmap inst $row_macros(middle) {lindex [box_of $inst] 1}]] - $halo_y}]
set middle_roof [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(middle) {lindex [box_of $inst] 3}]] + $halo_y}]
set bottom_east [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(bottom) {lindex [box_of $inst] 2}]] + $halo_x}]

# Size lane 0's share of the upper channel
# A lane's multiplier is denser in pins than the rest of the logic and grows more in repair, so the fence is
# sized for a lower starting utilization than the block's. It starts as far west as that needs, counted from
# the east edge.
set lane_area 0.0
foreach inst [$block getInsts] {
    if {[string match *u_lane0* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set lane_area [expr {$lane_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set channel_height [expr {($top_floor - $middle_roof) / double($dbu)}]
set lane_utilization 0.44
set lane0_width [expr {$lane_area / $lane_utilization / $channel_height}]
set lane0_west [expr {[$core xMax] - round($lane0_width * $dbu)}]

# Fence the lanes
fence lane0 *u_lane0* [list [list $lane0_west $middle_roof [$core xMax] $top_floor]]
# Each fence is one rectangle, since the global placer judges a fence's room by its bounding box and diverged
# on an L-shaped fence whose box took in a slice.
fence lane1 *u_lane1* [list [list $bottom_east [$core yMin] [$core xMax] $middle_floor]]
