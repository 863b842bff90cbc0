# Pin rows

# Every SRAM signal input is driven by a cell within pin_reach of the pin, because its 0.06 um2 gate
# tolerates only some tens of microns of wire. Where no placer row lies that close, short rows are cut into
# the keep-out along the pins: a band of rows along a north or south edge, a narrow column beside an east or
# west edge. A hard blockage over them keeps the global placer's logic out, so that only the pin step fills
# them, and after global placement an exclusive region takes its place.
source flow/pin_queries.tcl
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set reach [expr {round($pin_reach * $dbu)}]
set gap [expr {round($pin_row_gap * $dbu)}]
set margin [expr {round($pin_row_margin * $dbu)}]
set core [$block getCoreArea]
set reference [lindex [$block getRows] 0]
set reference_level [expr {([[$reference getBBox] yMin] - [$core yMin]) / $row_step}]
# A band spans a strap pitch at least, so that straps of both supplies cross its rails
set band_length [expr {round(($met4_pitch + $strap_width) * $dbu)}]
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_spacing [expr {round(14.0 / $site_width) * $site_step}]

# Snap a coordinate to the site or row grid of the core
proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / double($step)}]
    set steps [expr {$direction eq "up" ? int(ceil($steps - 1e-9)) : int(floor($steps + 1e-9))}]
    expr {$origin + $steps * $step}
}

# Find the pins that no placer row serves
set placer_rows [$block getRows]
set far {}
foreach iterm [sram_inputs] {
    lassign [$iterm getAvgXY] found x y
    set nearest ""
    foreach row $placer_rows {
        set distance [box_distance [$row getBBox] $x $y]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > round([pin_reach_of $iterm] * $dbu)} {
        dict lappend far "[[$iterm getInst] getName] [pin_side $iterm]" [list $x $y]
    }
}

# Group each edge's pins into runs and give every run its rows
set created 0
set pin_row_area 0.0
dict for {key points} $far {
    lassign $key name side
    set box [[$block findInst $name] getBBox]
    set along [expr {$side in {north south} ? 0 : 1}]
    set runs {}
    set run {}
    foreach point [lsort -integer -index $along $points] {
        if {[llength $run] && [lindex $point $along] - [lindex $run end $along] > $reach} {
            lappend runs $run
            set run {}
        }
        lappend run $point
    }
    lappend runs $run
    foreach run $runs {
        set low [expr {[lindex $run 0 $along] - $margin}]
        set high [expr {[lindex $run end $along] + $margin}]
        if {$side in {north south} && $high - $low < $band_length} {
            set middle [expr {($low + $high) / 2}]
            set low [expr {$middle - $band_length / 2}]
            set high [expr {$middle + $band_length / 2}]
        }
        switch $side {
            south {
                set x1 [snap $low [$core xMin] $site_step down]
                set x2 [snap $high [$core xMin] $site_step up]
                set y2 [snap [expr {[$box yMin] - $gap}] [$core yMin] $row_step down]
                set y1 [expr {$y2 - $pin_band_rows * $row_step}]
            }
            north {
                set x1 [snap $low [$core xMin] $site_step down]
                set x2 [snap $high [$core xMin] $site_step up]
                set y1 [snap [expr {[$box yMax] + $gap}] [$core yMin] $row_step up]
                set y2 [expr {$y1 + $pin_band_rows * $row_step}]
            }
            west {
                set x2 [snap [expr {[$box xMin] - $gap}] [$core xMin] $site_step down]
                set x1 [expr {$x2 - round($pin_column_width * $dbu)}]
                set y1 [snap $low [$core yMin] $row_step down]
                set y2 [snap $high [$core yMin] $row_step up]
            }
            east {
                set x1 [snap [expr {[$box xMax] + $gap}] [$core xMin] $site_step up]
                set x2 [expr {$x1 + round($pin_column_width * $dbu)}]
                set y1 [snap $low [$core yMin] $row_step down]
                set y2 [snap $high [$core yMin] $row_step up]
            }
        }
        set x1 [expr {max($x1, [$core xMin])}]
        set x2 [expr {min($x2, [$core xMax])}]
        if {$y1 < [$core yMin] || $y2 > [$core yMax]} {
            error "floorplan: the pin rows of $name ($side) leave the core"
        }

        # Cut the rows, each in the orientation of its level
        for {set row_y $y1} {$row_y < $y2} {incr row_y $row_step} {
            set level [expr {($row_y - [$core yMin]) / $row_step}]
            set orient [$reference getOrient]
            if {($level - $reference_level) % 2} {
                set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
            }
            odb::dbRow_create $block pin_row_$created [$reference getSite] $x1 $row_y $orient HORIZONTAL \
                [expr {($x2 - $x1) / $site_step}] $site_step

            # Tap the row at its west end and every tap_spacing along it
            for {set tap_x $x1} {$tap_x < $x2 - $site_step} {incr tap_x $tap_spacing} {
                set tap [odb::dbInst_create $block $tap_master pin_row_${created}_tap_$tap_x]
                $tap setOrient $orient
                $tap setLocation $tap_x $row_y
                $tap setPlacementStatus FIRM
            }
            incr created
        }
        create_blockage -region [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
            [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
        set pin_row_area [expr {$pin_row_area + ($x2 - $x1) * double($y2 - $y1) / ($dbu * $dbu)}]
        puts [format "floorplan: pin rows for %d %s pins of %s, %.2f x %.2f um at %.2f %.2f" [llength $run] $side \
            $name [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] [expr {$x1 / double($dbu)}] \
            [expr {$y1 / double($dbu)}]]
    }
}
puts [format "floorplan: %d pin rows of %.0f um2" $created $pin_row_area]
