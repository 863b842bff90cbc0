# Core size and macro placement

# Find the macros of each row
set planned {}
foreach {row entries} $macro_rows {
    set row_macros($row) {}
    foreach entry $entries {
        lassign $entry pattern orient
        set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
        if {[llength $found] != 1} {
            error "macros: pattern $pattern matches [llength $found] macros"
        }
        set inst [$block findInst [lindex $found 0]]
        lappend row_macros($row) $inst
        set orientation($inst) $orient
        lappend planned $inst
    }
}
foreach inst $macros {
    if {$inst ni $planned} {
        error "macros: [$inst getName] has no place in the macro rows"
    }
}

# Measure macros in microns
proc width {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
proc row_height_of {insts} {
    tcl::mathfunc::max {*}[lmap inst $insts {height $inst}]
}
proc packed_width {insts gap} {
    expr {[tcl::mathop::+ {*}[lmap inst $insts {width $inst}]] + $gap * ([llength $insts] - 1)}
}

# Snap a macro's x to half the met4 strap pitch, so that its edges lie on a strap or midway between two
proc snap_x {x direction} {
    global met4_pitch
    set steps [expr {$x / ($met4_pitch / 2)}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    expr {$steps * $met4_pitch / 2}
}

# Snap a macro's y so that its top edge lies 0.8 um above a multiple of 6.9 um
# The kit's SRAMs are known to route at their upper pins with the top edge at that offset, and to overflow
# global routing at offsets of 2.5 and 3.6 um.
proc snap_y {y height low high} {
    global core_origin
    set base [lindex $core_origin 1]
    set step [expr {round(($base + $y + $height - 0.8) / 6.9)}]
    foreach candidate [list $step [expr {$step - 1}] [expr {$step + 1}]] {
        set snapped [expr {round((6.9 * $candidate + 0.8 - $height - $base) * 1000) / 1000.0}]
        if {$snapped >= $low && $snapped + $height <= $high} {
            return $snapped
        }
    }
    return -1
}

# Lay out the rows in a core of the given size
# The top and middle rows pack from the west, so the banks stand in columns with all four read ports facing
# the upper channel, and the lane 0 reverse buffer stands over lane 1's. The slices pack from the west too.
# Every row ends in an east gap: the top row's holds the record packer and the ring node under their pins,
# the middle row's the return unpacker beside both reverse buffers' write pins, and the bottom row's the word
# merger and the lane 0 pipeline to the slices.
proc lay_out {core_width core_height} {
    global row_macros macro_gap edge_channels minimum_channels keepout_y minimum_east_gap upper_channel_share
    set top $row_macros(top)
    set middle $row_macros(middle)
    set bottom $row_macros(bottom)
    set layout {}

    # Rows from south to north
    set north [dict get $edge_channels north]
    set south [dict get $edge_channels south]
    set vertical_space [expr {$core_height - $north - $south - [row_height_of $top] - [row_height_of $middle] \
        - [row_height_of $bottom]}]
    set upper_minimum [dict get $minimum_channels upper]
    set lower_minimum [dict get $minimum_channels lower]
    set extra [expr {$vertical_space - $upper_minimum - $lower_minimum}]
    if {$extra < 0} {
        return {}
    }
    set bottom_y [snap_y $south [row_height_of $bottom] $keepout_y [expr {$core_height - $keepout_y}]]
    set middle_y [expr {$bottom_y + [row_height_of $bottom] + $lower_minimum + (1 - $upper_channel_share) * $extra}]
    set middle_y [snap_y $middle_y [row_height_of $middle] 0 $core_height]
    set top_y [expr {$core_height - $north - [row_height_of $top]}]
    set top_y [snap_y $top_y [row_height_of $top] 0 [expr {$core_height - $keepout_y}]]
    if {$bottom_y < 0 || $middle_y < 0 || $top_y < 0} {
        return {}
    }
    if {$middle_y - $bottom_y - [row_height_of $bottom] < $lower_minimum - 3.5
        || $top_y - $middle_y - [row_height_of $middle] < $upper_minimum - 3.5} {
        return {}
    }

    # Top row
    set x [snap_x [dict get $edge_channels west] up]
    foreach inst $top {
        dict set layout $inst [list $x $top_y]
        set column([lsearch $top $inst]) $x
        set east_edge [expr {$x + [width $inst]}]
        set x [snap_x [expr {$east_edge + $macro_gap}] up]
    }
    if {$east_edge + $minimum_east_gap > $core_width} {
        return {}
    }

    # Middle row
    set x $column(0)
    foreach inst $middle {
        set index [lsearch $middle $inst]
        if {[info exists column($index)]} {
            set x $column($index)
        }
        dict set layout $inst [list $x $middle_y]
        set east_edge [expr {$x + [width $inst]}]
        set x [snap_x [expr {$east_edge + $macro_gap}] up]
    }
    if {$east_edge + $minimum_east_gap > $core_width} {
        return {}
    }

    # Bottom row
    set x [snap_x [dict get $edge_channels west] up]
    foreach inst $bottom {
        dict set layout $inst [list $x $bottom_y]
        set east_edge [expr {$x + [width $inst]}]
        set x [snap_x [expr {$east_edge + $macro_gap}] up]
    }
    if {$east_edge + $minimum_east_gap > $core_width} {
        return {}
    }
    return $layout
}

# Count the row area that a layout leaves
# Rows are lost in the keep-outs, in strips under 14 um between them and in the slivers at the core edge.
proc row_area_of {layout core_width core_height} {
    global row_height site_width keepout_x keepout_y
    set area [expr {floor($core_width / $site_width) * $site_width * floor($core_height / $row_height) * $row_height}]
    set boxes {}
    dict for {inst origin} $layout {
        lassign $origin x y
        set x1 [expr {floor(($x - $keepout_x) / $site_width) * $site_width}]
        set x2 [expr {ceil(($x + [width $inst] + $keepout_x) / $site_width) * $site_width}]
        set y1 [expr {floor(($y - $keepout_y) / $row_height) * $row_height}]
        set y2 [expr {ceil(($y + [height $inst] + $keepout_y) / $row_height) * $row_height}]
        set area [expr {$area - ($x2 - $x1) * ($y2 - $y1)}]
        lappend boxes [list $x1 $y1 $x2 $y2]
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach other $boxes {
            lassign $other ox1 oy1 ox2 oy2
            if {$ox1 > $x2 && $ox1 - $x2 < 14 && $oy1 < $y2 && $y1 < $oy2} {
                set area [expr {$area - ($ox1 - $x2) * (min($y2, $oy2) - max($y1, $oy1))}]
            }
        }
    }
    set lowest [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set highest [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {$lowest < 14} {
        set area [expr {$area - $lowest * $core_width}]
    }
    if {$core_height - $highest < 14} {
        set area [expr {$area - ($core_height - $highest) * $core_width}]
    }
    return $area
}

# Size the core
# The core holds the macros with their keep-outs plus the rows that the cells need at the starting utilization,
# as a rectangle of the planned aspect ratio, or the narrowest and lowest one that the macro rows allow.
set core_origin $core_margin
set keepout_area 0.0
foreach inst $macros {
    set keepout_area [expr {$keepout_area + ([width $inst] + 2 * $keepout_x) * ([height $inst] + 2 * $keepout_y)}]
}
set core_area [expr {$keepout_area + $cell_area / ($utilization + 0.002)}]
set minimum_width [expr {ceil([packed_width $row_macros(top) $macro_gap] / $site_width) * $site_width}]
while {![llength [lay_out $minimum_width 1e5]]} {
    set minimum_width [expr {$minimum_width + $site_width}]
}
set minimum_height [expr {ceil(([row_height_of $row_macros(top)] + [row_height_of $row_macros(middle)] \
    + [row_height_of $row_macros(bottom)]) / $row_height) * $row_height}]
while {![llength [lay_out 1e5 $minimum_height]]} {
    set minimum_height [expr {$minimum_height + $row_height}]
}
# Take the height whose rows come nearest the target utilization from above
# The row area jumps with the height, since the macro rows snap to the strap grid and thin slivers lose their
# rows, so every height up to 80 rows above the smallest is tried at the chosen width.
set core_width [expr {max($minimum_width, ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width)}]
set row_limit [expr {$cell_area / ($utilization + 0.002)}]
set core_height ""
set best_rows 0.0
for {set step 0} {$step <= 80} {incr step} {
    set height [expr {$minimum_height + $step * $row_height}]
    set layout [lay_out $core_width $height]
    if {![llength $layout]} continue
    set rows [row_area_of $layout $core_width $height]
    if {$rows <= $row_limit && $rows > $best_rows} {
        set best_rows $rows
        set core_height $height
    }
}
if {$core_height eq ""} {
    error "macros: no core height of width $core_width gives rows for [expr {100 * $utilization}]% utilization"
}
set layout [lay_out $core_width $core_height]
puts [format "floorplan: rows need %.0f um2, macros with keep-outs %.0f um2, smallest core %.2f x %.2f um" \
    [expr {$cell_area / $utilization}] $keepout_area $minimum_width $minimum_height]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: core %.2f x %.2f um (aspect %.2f), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Place the macros with their keep-outs
set halo_x [expr {round($keepout_x * $dbu)}]
set halo_y [expr {round($keepout_y * $dbu)}]
dict for {inst origin} $layout {
    lassign $origin x y
    set x [expr {$margin_x + $x}]
    set y [expr {$margin_y + $y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation($inst) -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
    puts [format "floorplan: %-45s %-3s at %.2f %.2f" [$inst getName] $orientation($inst) $x $y]
}

# Soft blockages at the mouths of the gaps between macros
# The placer fills the channels right where the gaps between SRAMs open into them, and global routing then
# overflows there, so a short strip in front of each gap end that opens into a channel is kept free of cells.
foreach row {top middle bottom} {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row_macros($row)]
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
        set x1 [expr {[[$west getBBox] xMax] / double($dbu)}]
        set x2 [expr {[[$east getBBox] xMin] / double($dbu)}]
        set y1 [expr {[[$west getBBox] yMin] / double($dbu) - $keepout_y}]
        set y2 [expr {[[$west getBBox] yMax] / double($dbu) + $keepout_y}]
        if {$row ne "bottom"} {
            create_blockage -region [list $x1 [expr {$y1 - $mouth_depth}] $x2 $y1] -soft
        }
        if {$row ne "top"} {
            create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $mouth_depth}]] -soft
        }
    }
}
