# Routing channel report
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/global_route/$top.odb"}]

# Read the database
if {![file readable $database]} {
    error "channels: cannot read $database"
}
puts "channels: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "channels: $database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
proc um {value} {
    expr {$value / double($::dbu)}
}

# Take the layer adjustments of global routing
set adjustment [dict create {*}$routing_adjustments]

# Collect the signal layers with their tracks
lassign [split $signal_layers -] first_layer last_layer
set low_level [[$tech findLayer $first_layer] getRoutingLevel]
set high_level [[$tech findLayer $last_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $high_level} continue
    set name [$layer getName]
    if {![dict exists $adjustment $name]} {
        error "channels: flow/global_route.tcl sets no layer adjustment for $name"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "channels: the database has no tracks on $name"
    }
    # A horizontal layer crosses cuts at a fixed x, so its tracks are listed by y.
    set direction [string index [$layer getDirection] 0]
    set tracks [lsort -integer -unique [expr {$direction eq "H" ? [$grid getGridY] : [$grid getGridX]}]]
    lappend layers $name
    dict set layer_info $name [list $direction $tracks [expr {[$layer getSpacing] + [$layer getWidth] / 2}] \
        [expr {1.0 - [dict get $adjustment $name]}]]
    puts [format "channels: %s %s, pitch %.2f um, %.0f%% of tracks withheld" $name \
        [expr {$direction eq "H" ? "horizontal" : "vertical"}] [um [$layer getPitch]] \
        [expr {100 * [dict get $adjustment $name]}]]
}

# Collect the supply wires on the signal layers
set supply_boxes [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name ni $layers} continue
            dict lappend supply_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
dict for {name boxes} $supply_boxes {
    puts "channels: $name carries [llength $boxes] supply wires"
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {![llength $macros]} {
    error "channels: $database holds no macros, so it has no channels"
}
foreach inst $macros {
    if {![$inst isPlaced]} {
        error "channels: macro [$inst getName] is not placed"
    }
}

# Give each macro a short name
# The last part of the instance path is used, with the part before it where two macros share it.
proc name_parts {inst} {
    set parts [lmap part [split [$inst getName] /.] {regsub {^(u_|second_)} $part {}}]
    lsearch -all -inline -not -exact $parts macro
}
foreach inst $macros {
    dict incr endings [lindex [name_parts $inst] end]
}
foreach inst $macros {
    set parts [name_parts $inst]
    set short($inst) [expr {[dict get $endings [lindex $parts end]] > 1 ? [join [lrange $parts end-1 end] " "] \
        : [lindex $parts end]}]
}

# Group the macros into rows, north to south
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMax] - [[$a getBBox] yMax]}}}} $macros] {
    if {[llength $rows] && [[$inst getBBox] yMax] > [dict get [lindex $rows end] floor]} {
        set row [lindex $rows end]
        dict lappend row insts $inst
        dict set row floor [expr {min([dict get $row floor], [[$inst getBBox] yMin])}]
        lset rows end $row
    } else {
        lappend rows [dict create insts [list $inst] floor [[$inst getBBox] yMin] roof [[$inst getBBox] yMax]]
    }
}
set row_names [dict keys $macro_rows]
set channel_names [dict keys $channel_heights]
if {[llength $rows] != [llength $row_names] || [llength $channel_names] != [llength $rows] - 1} {
    error "channels: the macros stand in [llength $rows] rows, where the settings plan [llength $row_names]"
}
set west_x [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set east_x [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
puts [format "channels: %d macros in %d rows, from x %.2f to %.2f um, core %.2f x %.2f um" [llength $macros] \
    [llength $rows] [um $west_x] [um $east_x] [um [$core dx]] [um [$core dy]]]

# Lay out the regions
# Channels and edge channels carry traffic along x, gaps, row ends and the side columns along y. Regions
# run from macro edge to macro edge, keep-outs included, and do not overlap.
set regions {}
proc add_region {name axis x1 y1 x2 y2} {
    if {$x2 - $x1 < $::dbu || $y2 - $y1 < $::dbu} return
    lappend ::regions $name
    dict set ::region $name [list $axis $x1 $y1 $x2 $y2]
}
add_region "north edge" x $west_x [dict get [lindex $rows 0] roof] $east_x [$core yMax]
foreach row $rows row_name $row_names channel_name [concat $channel_names {{}}] {
    set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $row insts]]
    set floor [dict get $row floor]
    set roof [dict get $row roof]
    add_region "$row_name west end" y $west_x $floor [[[lindex $insts 0] getBBox] xMin] $roof
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
        add_region "$row_name gap $short($west)-$short($east)" y [[$west getBBox] xMax] $floor \
            [[$east getBBox] xMin] $roof
    }
    add_region "$row_name east end" y [[[lindex $insts end] getBBox] xMax] $floor $east_x $roof
    if {$channel_name ne ""} {
        set next [lindex $rows [expr {[lsearch -exact $row_names $row_name] + 1}]]
        add_region "$channel_name channel" x $west_x [dict get $next roof] $east_x $floor
    }
}
add_region "south edge" x $west_x [$core yMin] $east_x [dict get [lindex $rows end] floor]
add_region "west edge" y [$core xMin] [$core yMin] $west_x [$core yMax]
add_region "east column" y $east_x [$core yMin] [$core xMax] [$core yMax]

# Find the region at a point
proc region_at {x y} {
    foreach name $::regions {
        lassign [dict get $::region $name] axis x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return ""
}

# Count the macro pins facing each region
# A pin's side is the macro edge nearest to it after orientation, and it faces the region just beyond.
set facing [dict create]
set facing_detail [dict create]
foreach inst $macros {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        switch $side {
            west  { set x [expr {[$box xMin] - $dbu}] }
            east  { set x [expr {[$box xMax] + $dbu}] }
            south { set y [expr {[$box yMin] - $dbu}] }
            north { set y [expr {[$box yMax] + $dbu}] }
        }
        set name [region_at $x $y]
        if {$name eq ""} {
            set name "outside the regions"
        }
        dict incr facing $name
        dict incr facing_detail [list $name "$short($inst) $side"]
    }
}

# Count the ports beside each region
set ports [dict create]
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
            south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
        dict incr ports [list [region_at $x $y] $side]
        break
    }
}

# Reduce every signal net to its pin points
# A standard cell's pins stand at its centre, a macro's and a port's at their own shapes.
puts "channels: reading the nets"
set net_spans {}
set net_count 0
set clock_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            break
        }
    }
    if {[llength $xs] < 2} continue
    incr net_count
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_count
    }
    set count [llength $xs]
    lappend net_spans [list $net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [expr {[tcl::mathop::+ {*}$xs] / $count}] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
        [expr {[tcl::mathop::+ {*}$ys] / $count}]]
}
puts "channels: $net_count nets with two or more pins ($clock_count of them clock nets)"

# Set the cut lines on the global routing grid
# A cut on a GCell boundary sees exactly the guides that cross that boundary. Without a grid the cuts stand
# every 6.9 um, the GCell size of the flow's global routing.
set gcell_grid [$block getGCellGrid]
foreach axis {x y} low [list [$core xMin] [$core yMin]] high [list [$core xMax] [$core yMax]] {
    if {$gcell_grid ne "NULL"} {
        set lines [expr {$axis eq "x" ? [$gcell_grid getGridX] : [$gcell_grid getGridY]}]
    } else {
        set lines {}
        for {set value 0} {$value < $high} {incr value [expr {round(6.9 * $dbu)}]} {
            lappend lines $value
        }
    }
    set cuts($axis) [lsort -integer [lmap value $lines {expr {$value > $low && $value < $high ? $value : [continue]}}]]
}

# List the regions that each cut line passes, in order along the line
# A cut at a fixed x is crossed by traffic along x, so it passes the regions whose x span holds it.
foreach axis {x y} {
    set passages($axis) {}
    foreach cut $cuts($axis) {
        set crossed {}
        foreach name $regions {
            lassign [dict get $region $name] region_axis x1 y1 x2 y2
            lassign [expr {$axis eq "x" ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] low high across_low across_high
            if {$cut > $low && $cut < $high} {
                lappend crossed [list $name $across_low $across_high]
            }
        }
        lappend passages($axis) [lsort -integer -index 1 $crossed]
    }
}

# Choose the passage of a cut line that a net takes
# The net takes the passage nearest to the span of its pins, and among passages within the span the one
# nearest to the mean of its pins.
proc choose {crossed low high mean} {
    set best ""
    foreach passage $crossed {
        lassign $passage name passage_low passage_high
        set detour [expr {max(0, $passage_low - $high, $low - $passage_high)}]
        set distance [expr {max(0, $passage_low - $mean, $mean - $passage_high)}]
        if {$best eq "" || $detour < $best_detour || ($detour == $best_detour && $distance < $best_distance)} {
            set best $name
            set best_detour $detour
            set best_distance $distance
        }
    }
    return $best
}

# Count the nets that cross each cut line, by passage
# A net crosses a cut when it has pins on both sides of it, and takes one track there. The cuts are taken in
# runs that pass the same regions, so each net is placed once per run.
foreach axis {x y} {
    puts "channels: counting crossings of the cuts at fixed $axis"
    set difference [dict create]
    set cut_count [llength $cuts($axis)]
    set start 0
    while {$start < $cut_count} {
        set crossed [lindex $passages($axis) $start]
        set end $start
        while {$end + 1 < $cut_count && [lindex $passages($axis) [expr {$end + 1}]] eq $crossed} {
            incr end
        }
        set run_low [lindex $cuts($axis) $start]
        set run_high [lindex $cuts($axis) $end]
        foreach span $net_spans {
            lassign $span net x_low x_high x_mean y_low y_high y_mean
            lassign [expr {$axis eq "x" ? [list $x_low $x_high $y_low $y_high $y_mean] \
                : [list $y_low $y_high $x_low $x_high $x_mean]}] low high across_low across_high across_mean
            if {$high <= $run_low || $low >= $run_high} continue
            set first [expr {max($start, [lsearch -sorted -integer -bisect $cuts($axis) $low] + 1)}]
            set last [expr {min($end, [lsearch -sorted -integer -bisect $cuts($axis) [expr {$high - 1}]])}]
            if {$first > $last || ![llength $crossed]} continue
            set name [choose $crossed $across_low $across_high $across_mean]
            dict incr difference [list $name $first]
            dict incr difference [list $name [expr {$last + 1}]] -1
        }
        set start [expr {$end + 1}]
    }
    foreach name $regions {
        set running 0
        set counts {}
        for {set index 0} {$index < $cut_count} {incr index} {
            if {[dict exists $difference [list $name $index]]} {
                incr running [dict get $difference [list $name $index]]
            }
            lappend counts $running
        }
        set crossing($axis,$name) $counts
    }
}

# Count the nets whose route guides cross each cut line, by passage and layer
# A guide that spans several GCells crosses the boundaries inside it, and a net counts once per boundary
# and layer however many of its guides cross there.
set guide_count [dict create]
set guides_read 0
if {$gcell_grid ne "NULL"} {
    puts "channels: reading the route guides"
    foreach span $net_spans {
        set net [lindex $span 0]
        set seen [dict create]
        foreach guide [$net getGuides] {
            set name [[$guide getLayer] getName]
            if {$name ni $layers} continue
            incr guides_read
            set box [$guide getBox]
            foreach axis {x y} {
                lassign [expr {$axis eq "x" ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
                    : [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}] low high across_low across_high
                set centre [expr {($across_low + $across_high) / 2}]
                set first [expr {[lsearch -sorted -integer -bisect $cuts($axis) $low] + 1}]
                set last [lsearch -sorted -integer -bisect $cuts($axis) [expr {$high - 1}]]
                if {$axis eq "x"} {
                    set place [expr {$centre < [$core yMin] ? "south margin" : $centre >= [$core yMax] ? "north margin" \
                        : "over macros"}]
                } else {
                    set place [expr {$centre < [$core xMin] ? "west margin" : $centre >= [$core xMax] ? "east margin" \
                        : "over macros"}]
                }
                for {set index $first} {$index <= $last} {incr index} {
                    set passage_name $place
                    foreach passage [lindex $passages($axis) $index] {
                        lassign $passage candidate passage_low passage_high
                        if {$centre >= $passage_low && $centre < $passage_high} {
                            set passage_name $candidate
                            break
                        }
                    }
                    dict set seen [list $axis $passage_name $name $index] 1
                }
            }
        }
        foreach key [dict keys $seen] {
            dict incr guide_count $key
        }
    }
    puts "channels: $guides_read guides on the signal layers"
}
if {!$guides_read} {
    puts "channels: the database holds no route guides, so no usage is measured"
}

# Count the tracks that a passage offers at a cut
# A track is lost where a supply wire on its layer lies across the cut within a spacing of it. The rest is
# reduced by the layer adjustment.
proc offered {axis cut low high} {
    set result [dict create]
    foreach name $::layers {
        lassign [dict get $::layer_info $name] direction tracks clearance fraction
        if {($axis eq "x") != ($direction eq "H")} continue
        set first [expr {[lsearch -sorted -integer -bisect $tracks $low] + 1}]
        set last [lsearch -sorted -integer -bisect $tracks [expr {$high - 1}]]
        set free [dict create]
        for {set index $first} {$index <= $last} {incr index} {
            dict set free $index 1
        }
        set total [dict size $free]
        if {[dict exists $::supply_boxes $name]} {
            foreach box [dict get $::supply_boxes $name] {
                lassign [expr {$axis eq "x" ? $box : [list [lindex $box 1] [lindex $box 0] [lindex $box 3] [lindex $box 2]]}] \
                    along_low across_low along_high across_high
                if {$cut < $along_low || $cut > $along_high || $across_high + $clearance <= $low \
                    || $across_low - $clearance >= $high} continue
                set from [expr {[lsearch -sorted -integer -bisect $tracks [expr {$across_low - $clearance}]] + 1}]
                set to [lsearch -sorted -integer -bisect $tracks [expr {$across_high + $clearance - 1}]]
                for {set index $from} {$index <= $to} {incr index} {
                    dict unset free $index
                }
            }
        }
        dict set result $name [list $total [dict size $free] [expr {int(floor([dict size $free] * $fraction))}]]
    }
    return $result
}

proc guides_at {axis name index} {
    set result [dict create]
    foreach layer $::layers {
        set key [list $axis $name $layer $index]
        dict set result $layer [expr {[dict exists $::guide_count $key] ? [dict get $::guide_count $key] : 0}]
    }
    return $result
}

# Report the regions
puts ""
puts "channels: regions of $database"
puts [format "  %-38s %-19s %-6s %11s  %s" region "size (um)" travel "macro pins" "ports beside"]
foreach name $regions {
    lassign [dict get $region $name] axis x1 y1 x2 y2
    set beside {}
    dict for {key count} $ports {
        if {[lindex $key 0] eq $name} {
            lappend beside "$count [lindex $key 1]"
        }
    }
    puts [format "  %-38s %8.2f x %8.2f %-6s %11d  %s" $name [um [expr {$x2 - $x1}]] [um [expr {$y2 - $y1}]] \
        [expr {$axis eq "x" ? "x" : "y"}] [expr {[dict exists $facing $name] ? [dict get $facing $name] : 0}] \
        [expr {[llength $beside] ? [join $beside ", "] : "none"}]]
}
if {[dict exists $facing "outside the regions"]} {
    puts "channels: [dict get $facing {outside the regions}] macro pins face no region"
}
puts ""
puts "channels: macro pins by side"
foreach name $regions {
    set sides {}
    dict for {key count} $facing_detail {
        if {[lindex $key 0] eq $name} {
            lappend sides "[lindex $key 1] $count"
        }
    }
    if {[llength $sides]} {
        puts [format "  %-38s %s" $name [join $sides ", "]]
    }
}

# Report each region at its fullest cut
# The traffic through a region crosses the cuts across its length: channels and edge rows are cut at a fixed
# x, gaps and columns at a fixed y. The width needed keeps the crossing nets to half of the tracks offered,
# at the region's own track density.
set summary {}
foreach name $regions {
    lassign [dict get $region $name] axis x1 y1 x2 y2
    lassign [expr {$axis eq "x" ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] low high across_low across_high
    set best -1
    set best_guides -1
    set guide_peak_at -1
    set index -1
    foreach cut $cuts($axis) count $crossing($axis,$name) {
        incr index
        if {$cut <= $low || $cut >= $high} continue
        if {$count > $best} {
            set best $count
            set best_index $index
        }
        set used [tcl::mathop::+ {*}[dict values [guides_at $axis $name $index]]]
        if {$used > $best_guides} {
            set best_guides $used
            set guide_peak_at $index
        }
    }
    if {$best < 0} {
        lappend summary [list $name $axis "" 0 0 {} {} 0 "" {}]
        continue
    }
    set cut [lindex $cuts($axis) $best_index]
    set tracks [offered $axis $cut $across_low $across_high]
    set total [tcl::mathop::+ 0 {*}[lmap entry [dict values $tracks] {lindex $entry 2}]]
    set width [um [expr {$across_high - $across_low}]]
    set needed_width [expr {$total ? $best * $width / (0.5 * $total) : "n/a"}]
    lappend summary [list $name $axis $cut $best $total $tracks [guides_at $axis $name $best_index] $width \
        $needed_width [list $best_guides [lindex $cuts($axis) $guide_peak_at] [guides_at $axis $name $guide_peak_at]]]
}

puts ""
puts "channels: nets crossing each region at its fullest cut, against the tracks offered there"
puts "  (tracks per layer: on the grid / free of supply wires / after the layer adjustment)"
puts [format "  %-38s %-10s %6s %8s %8s %7s %9s %9s  %s" region cut nets offered margin use "width um" "at 50%" "tracks by layer"]
foreach entry $summary {
    lassign $entry name axis cut nets total tracks guides width needed_width
    if {$cut eq ""} {
        puts [format "  %-38s no cut line on the GCell grid" $name]
        continue
    }
    set layer_text [join [lmap {layer entry} $tracks {string cat $layer " " [join $entry /]}] ", "]
    puts [format "  %-38s %s %8.2f %6d %8d %+8d %6.0f%% %9.2f %9s  %s" $name $axis [um $cut] $nets $total \
        [expr {$total - $nets}] [expr {$total ? 100.0 * $nets / $total : 0}] $width \
        [expr {$needed_width eq "n/a" ? "n/a" : [format %.1f $needed_width]}] $layer_text]
}

# Name the units whose nets fill each region's fullest cut
# A net belongs to the unit at the head of its name, and a top-level net to its own name without the bit.
# Nets that repair and the clock tree added at the top level are grouped apart.
proc net_group {name} {
    if {[string first / $name] > 0} {
        return [lindex [split $name /] 0]
    }
    if {[regexp {^clock_} $name]} {
        return "clock tree"
    }
    if {[regexp {^net\d+$} $name]} {
        return "repair nets"
    }
    regsub {\\?\[\d+\\?\]$} $name {} name
    return $name
}
puts ""
puts "channels: units whose nets cross each region at its fullest cut"
foreach entry $summary {
    lassign $entry name axis cut
    if {$cut eq ""} continue
    set index [lsearch -sorted -integer -exact $cuts($axis) $cut]
    set crossed [lindex $passages($axis) $index]
    set groups [dict create]
    foreach span $net_spans {
        lassign $span net x_low x_high x_mean y_low y_high y_mean
        lassign [expr {$axis eq "x" ? [list $x_low $x_high $y_low $y_high $y_mean] \
            : [list $y_low $y_high $x_low $x_high $x_mean]}] low high across_low across_high across_mean
        if {$low >= $cut || $high <= $cut || [choose $crossed $across_low $across_high $across_mean] ne $name} continue
        dict incr groups [net_group [$net getName]]
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $groups]
    set shown [join [lmap {group count} [lrange $ranked 0 11] {string cat $group " " $count}] ", "]
    if {[dict size $groups] > 6} {
        append shown ", [expr {[dict size $groups] - 6}] more"
    }
    puts [format "  %-38s %s" $name $shown]
}

if {$guides_read} {
    puts ""
    puts "channels: nets whose route guides cross the same cut, by layer, and the region's fullest cut by guides"
    puts [format "  %-38s %-10s %6s %6s %s" region cut nets guides "by layer" ]
    foreach entry $summary {
        lassign $entry name axis cut nets total tracks guides width needed_width peak
        if {$cut eq ""} continue
        lassign $peak peak_count peak_cut peak_layers
        set used [tcl::mathop::+ {*}[dict values $guides]]
        puts [format "  %-38s %s %8.2f %6d %6d %s" $name $axis [um $cut] $nets $used \
            [join [lmap {layer count} $guides {string cat $layer " " $count}] ", "]]
        puts [format "  %-38s %s %8.2f %6s %6d %s" "  fullest by guides" $axis [um $peak_cut] "" $peak_count \
            [join [lmap {layer count} $peak_layers {string cat $layer " " $count}] ", "]]
    }
}

# Report one cut line with each passage's share
# Every net that crosses the line takes one of its passages, so the passages share the line's count.
proc report_line {axis index label} {
    set cut [lindex $::cuts($axis) $index]
    set line_nets 0
    set line_tracks 0
    set parts {}
    foreach passage [lindex $::passages($axis) $index] {
        lassign $passage name low high
        set count [lindex $::crossing($axis,$name) $index]
        set tracks [offered $axis $cut $low $high]
        set total [tcl::mathop::+ 0 {*}[lmap entry [dict values $tracks] {lindex $entry 2}]]
        set used [tcl::mathop::+ {*}[dict values [guides_at $axis $name $index]]]
        incr line_nets $count
        incr line_tracks $total
        lappend parts [format "%-38s %5d / %5d, guides %5d" $name $count $total $used]
    }
    puts [format "  %s, %s %.2f um: %d nets over %d tracks" $label $axis [um $cut] $line_nets $line_tracks]
    foreach part $parts {
        puts "      $part"
    }
    set places [expr {$axis eq "x" ? {"south margin" "north margin" "over macros"} : {"west margin" "east margin" "over macros"}}]
    foreach place $places {
        set outside [guides_at $axis $place $index]
        if {[tcl::mathop::+ {*}[dict values $outside]]} {
            puts [format "      %-38s %15s guides %5d (%s)" $place "" [tcl::mathop::+ {*}[dict values $outside]] \
                [join [lmap {layer count} $outside {expr {$count ? "$layer $count" : [continue]}}] ", "]]
        }
    }
}

# Report the cut lines through the middle of each macro row and channel
set lines {}
foreach row $rows row_name $row_names {
    lappend lines "$row_name row" [dict get $row floor] [dict get $row roof]
}
foreach name $regions {
    lassign [dict get $region $name] axis x1 y1 x2 y2
    if {$axis eq "x"} {
        lappend lines $name $y1 $y2
    }
}
puts ""
puts "channels: cut lines at a fixed y through the middle of each macro row and channel"
puts "  (nets crossing / tracks offered, and the nets whose guides cross there)"
foreach {label low high} [lsort -stride 3 -index 1 -integer -decreasing $lines] {
    set index [lsearch -sorted -integer -bisect $cuts(y) [expr {($low + $high) / 2}]]
    if {$index >= 0} {
        report_line y $index $label
    }
}

# Report the cut lines at the fullest cut of each channel
puts ""
puts "channels: cut lines at a fixed x through the fullest cut of each channel and edge row"
foreach entry $summary {
    lassign $entry name axis cut
    if {$axis eq "x" && $cut ne ""} {
        report_line x [lsearch -sorted -integer -exact $cuts(x) $cut] "fullest cut of the $name"
    }
}

# Name the regions that the count fills beyond half of their tracks
set full {}
foreach entry $summary {
    lassign $entry name axis cut nets total
    if {$cut ne "" && 2 * $nets > $total} {
        lappend full [format "%s %.0f%%" $name [expr {$total ? 100.0 * $nets / $total : 100.0}]]
    }
}
puts ""
if {[llength $full]} {
    puts "channels: [llength $full] regions need more than half of their tracks: [join $full {, }]"
} else {
    puts "channels: every region needs at most half of its tracks"
}
puts "channels: done"
