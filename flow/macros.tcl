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

# Lay out the rows
# Every row packs from the west edge, so that macros of equal width in two rows stand in columns, unless it is
# named to pack from the east, where it ends with the widest row and leaves its room at the west. The rows
# stand at the planned channel heights, edge to edge, and each macro's top edge is snapped to the SRAMs'
# routing offset.
proc lay_out {} {
    global row_macros macro_gap edge_channels channel_heights
    set layout {}
    set y [dict get $edge_channels south]
    set widest 0.0
    foreach row {bottom middle top} channel {lower upper {}} {
        set height [row_height_of $row_macros($row)]
        set row_y [snap_y $y $height $y 1e5]
        set x [snap_x [dict get $edge_channels west] up]
        foreach inst $row_macros($row) {
            dict set layout $inst [list $x $row_y]
            set east_edge [expr {$x + [width $inst]}]
            set x [snap_x [expr {$east_edge + $macro_gap}] up]
        }
        set widest [expr {max($widest, $east_edge)}]
        set row_east($row) $east_edge
        if {$channel ne ""} {
            set y [expr {$row_y + $height + [dict get $channel_heights $channel]}]
        }
    }

    # Move the rows packed from the east so that they end with the widest row
    foreach row $::east_packed_rows {
        set shift [expr {[snap_x [expr {$widest - $row_east($row)}] down]}]
        foreach inst $row_macros($row) {
            lassign [dict get $layout $inst] macro_x macro_y
            dict set layout $inst [list [expr {$macro_x + $shift}] $macro_y]
        }
    }
    set core_width [expr {ceil(($widest + $::east_gap) / $::site_width) * $::site_width}]
    set core_height [expr {ceil(($row_y + $height + [dict get $edge_channels north]) / $::row_height) * $::row_height}]
    list $layout $core_width $core_height
}

# Size the core from the macro rows
set core_origin $core_margin
lassign [lay_out] layout core_width core_height
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: rows need %.0f um2 at %.0f%% starting utilization" \
    [expr {$cell_area / $utilization}] [expr {100 * $utilization}]]
puts [format "floorplan: core %.2f x %.2f um (aspect %.2f), die %.2f x %.2f um (%.0f um2)" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height [expr {$die_width * $die_height}]]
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
