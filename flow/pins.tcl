# Pin placement

# Find ports by name patterns, each bus in bit order
proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set names [lsearch -all -inline -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] $pattern]
        set names [lsort -command {apply {{a b} {
            regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
            regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
            if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
            expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
        }}} $names]
        foreach name $names {
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Spread ports along one side between two coordinates, on every few tracks
# West and east pins run from north to south, north and south pins from west to east.
proc place_side {side names low high} {
    global horizontal_pin_layer vertical_pin_layer
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set layer [expr {$side in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {($side in {west east} ? [$tech_layer getPitchY] : [$tech_layer getPitchX]) / double($dbu)}]
    set offset [expr {($side in {west east} ? [$tech_layer getOffsetY] : [$tech_layer getOffsetX]) / double($dbu)}]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set count [llength $names]
    set tracks [expr {max(1, min(4, int(($high - $low) / ($count * $pitch))))}]
    if {$count * $tracks * $pitch > $high - $low} {
        error "pins: $count $side pins do not fit between $low and $high"
    }
    set spread [expr {($count - 1) * $tracks * $pitch}]
    set first [expr {$side in {west east} ? ($low + $high + $spread) / 2 : ($low + $high - $spread) / 2}]
    set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
    set step [expr {($side in {west east} ? -1 : 1) * $tracks * $pitch}]
    set length 2.0
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $step}]
        switch $side {
            west  { set location [list [expr {$length / 2}] $along] ; set size [list $length $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $along] ; set size [list $length $width] }
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $length / 2}]] ; set size [list $width $length] }
            south { set location [list $along [expr {$length / 2}]] ; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
    puts [format "pins: %d %s pins from %.1f to %.1f um, every %d tracks" $count $side $low $high $tracks]
}

# Measure the channels between the macro rows
# Pins may face a keep-out, which holds no cells but leaves routing free, so the spans run between the
# macros' own edges.
proc extent {insts axis side} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set values [lmap inst $insts {[$inst getBBox] $axis$side}]
    expr {($side eq "Min" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]) / double($dbu)}
}
set upper_low [extent $row_macros(middle) y Max]
set upper_high [extent $row_macros(top) y Min]
set lower_low [extent $row_macros(bottom) y Max]
set middle_low [extent $row_macros(middle) y Min]
set middle_high [extent $row_macros(middle) y Max]

# Symbol stream, west, facing the symbol input in the upper channel or in a row's west pocket
# In the upper channel the pins face its band of rows, so that every symbol port has a register within
# port_reach of its pin.
if {$symbol_pin_span eq "upper"} {
    set band_low ""
    set band_high ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_low [expr {[$box yMin] / double($dbu)}]
        set row_high [expr {[$box yMax] / double($dbu)}]
        if {$row_low < $upper_low || $row_high > $upper_high || [$box xMin] != [[$block getCoreArea] xMin]} continue
        set band_low [expr {$band_low eq "" ? $row_low : min($band_low, $row_low)}]
        set band_high [expr {$band_high eq "" ? $row_high : max($band_high, $row_high)}]
    }
    if {$band_low eq ""} {
        error "pins: the upper channel has no rows at the west edge"
    }
    place_side west [ports_of {s_sym_*}] [expr {max($upper_low, $band_low - $symbol_pin_margin)}] \
        [expr {min($upper_high, $band_high + $symbol_pin_margin)}]
} else {
    place_side west [ports_of {s_sym_*}] [extent $row_macros($symbol_pin_span) y Min] \
        [extent $row_macros($symbol_pin_span) y Max]
}

# Streams, east, each facing the east gap of the macro row whose units serve it
foreach {row patterns} $east_pins {
    place_side east [ports_of $patterns] [extent $row_macros($row) y Min] [extent $row_macros($row) y Max]
}

# Register ring, north, over the ring node in the top row's east gap
set ring_low [extent $row_macros(top) x Max]
set ring_high [expr {[[$block getCoreArea] xMax] / double($dbu)}]
place_side north [ports_of {ring_clk ring_rst_n ring_in_* ring_out_*}] $ring_low $ring_high

# Clock, reset and test, south, in the slice gap nearest the middle so that the clock root is central
set middle_x [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2.0 / $dbu}]
set slices [lsort -real -index 0 [lmap inst $row_macros(bottom) {list [extent [list $inst] x Min] $inst}]]
set best ""
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set low [extent [list [lindex $west 1]] x Max]
    set high [lindex $east 0]
    set distance [expr {abs(($low + $high) / 2 - $middle_x)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set south_low $low
        set south_high $high
    }
}
place_side south [ports_of {clk rst_n scan_en test_mode scan_in* scan_out*}] $south_low $south_high

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "pins: [$bterm getName] has no place"
    }
}
