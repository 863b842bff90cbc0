# Cell growth by kind and unit
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne "" ? $::env(CHECK_DB) : "$build/global_route/$top.odb"}]
set run_dir [file dirname [file dirname $database]]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] && $::env(SYNTH_NETLIST) ne "" ? $::env(SYNTH_NETLIST) : "$run_dir/synth/$top.v"}]
set fence_database [expr {[info exists ::env(FENCE_DB)] && $::env(FENCE_DB) ne "" ? $::env(FENCE_DB) : "$run_dir/floorplan/$top.odb"}]

# Read the stage database
foreach path [list $database $netlist] {
    if {![file readable $path]} {
        error "growth: cannot read $path"
    }
}
puts "growth: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "growth: $database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set libraries [[ord::get_db] getLibs]

proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}
}

# Add to a global table under a key path
proc accumulate {name amount args} {
    upvar #0 $name table
    if {![info exists table]} {
        set table [dict create]
    }
    if {[dict exists $table {*}$args]} {
        set amount [expr {[dict get $table {*}$args] + $amount}]
    }
    dict set table {*}$args $amount
}

proc value {table default args} {
    expr {[dict exists $table {*}$args] ? [dict get $table {*}$args] : $default}
}

proc find_master {name} {
    foreach library $::libraries {
        set master [$library findMaster $name]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return ""
}

# Read the synthesized netlist
# Yosys writes one instance per statement, with its type and name on the first line.
puts "growth: reading $netlist"
set modules [dict create]
set module ""
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
        set module $name
        dict set modules $module {}
    } elseif {[string match endmodule* $line]} {
        set module ""
    } elseif {$module ne "" && [regexp {^  \\?(\S+)\s+\\?(\S+?)\s*\($} $line -> type name]} {
        dict lappend modules $module [list $type $name]
    }
}
close $channel
if {![dict exists $modules $top]} {
    error "growth: $netlist holds no module $top"
}

# Flatten the netlist under each top-level instance
# The database escapes the brackets of a name and joins the levels with a slash.
set synthesized [dict create]
set macros [dict create]
set unit_synthesized [dict create]
set synthesized_area 0.0
proc flatten {module prefix unit} {
    foreach entry [dict get $::modules $module] {
        lassign $entry type name
        set name [string map {\[ \\\[ \] \\\]} $name]
        if {[dict exists $::modules $type]} {
            flatten $type $prefix$name/ [expr {$unit eq "" ? $name : $unit}]
            continue
        }
        set master [find_master $type]
        if {$master eq ""} {
            error "growth: cell type $type of $prefix$name is in no library of the database"
        }
        set owner [expr {$unit eq "" ? "top level" : $unit}]
        if {[$master isBlock]} {
            dict set ::macros $prefix$name $owner
            continue
        }
        set area [master_area $master]
        dict set ::synthesized $prefix$name [list $type $owner $area]
        accumulate unit_synthesized $area $owner
        set ::synthesized_area [expr {$::synthesized_area + $area}]
    }
}
flatten $top "" ""
puts [format "growth: %d synthesized standard cells of %.0f um2 in %d units" [dict size $synthesized] \
    $synthesized_area [dict size $unit_synthesized]]
set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
if {$property ne "NULL" && abs([$property getValue] - $synthesized_area) > 0.001 * $synthesized_area} {
    error [format "growth: the database was floorplanned from %.0f um2 of cells, not from this netlist" \
        [$property getValue]]
}

# Name the kinds
set kinds {
    scan "scan twins over plain flops"
    taps "taps and end caps"
    clock "clock tree cells"
    ports "port buffers"
    placement "timing-driven placement buffers"
    design "repair_design buffers"
    setup "repair_timing buffers and clones"
    resized "resized synthesized cells"
    hold "hold buffers"
    antenna "antenna diodes"
    removed "removed synthesized cells"
    other "unclassified cells"
}
set repair_kinds {ports placement design setup hold}

proc local_name {inst} {
    lindex [split [$inst getName] /] end
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc clock_cell {inst} {
    set net [output_net $inst]
    expr {[string match clock_* [local_name $inst]] || ($net ne "" && [$net getSigType] eq "CLOCK")}
}

# Tell the kind of a cell that synthesis did not make
proc new_kind {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    set local [local_name $inst]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        return taps
    }
    if {$type eq "CORE_ANTENNACELL"} {
        return antenna
    }
    if {[clock_cell $inst]} {
        return clock
    }
    if {[regexp {^(input|output)\d+$} $local]} {
        return ports
    }
    if {[regexp {^place\d+$} $local]} {
        return placement
    }
    if {[regexp {^(wire|max_cap|max_length|load_slew|fanout)\d+$} $local]} {
        return design
    }
    if {[regexp {^(rebuffer|split|clone)\d+$} $local]} {
        return setup
    }
    if {[regexp {^hold\d+$} $local] || [regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
        return hold
    }
    return other
}

# Find the unit behind a new cell
# The first input is traced back through new cells to a synthesized cell or a port, and the pin found is
# kept as the root of the cell's buffer tree.
set roots [dict create]
proc root_of {inst {depth 0}} {
    set name [$inst getName]
    if {[dict exists $::roots $name]} {
        return [dict get $::roots $name]
    }
    set root [list "unconnected" ""]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set root [list "undriven" [$net getName]]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set source_name [$source getName]
            set pin $source_name/[[$driver getMTerm] getName]
            if {[dict exists $::synthesized $source_name]} {
                set root [list [lindex [dict get $::synthesized $source_name] 1] $pin]
            } elseif {[dict exists $::macros $source_name]} {
                set root [list [dict get $::macros $source_name] $pin]
            } elseif {[clock_cell $source]} {
                set root [list "clock tree" $pin]
            } elseif {$depth < 100} {
                set root [root_of $source [expr {$depth + 1}]]
            } else {
                set root [list "loop" $pin]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [list "input ports" [$bterm getName]]
            }
        }
        break
    }
    dict set ::roots $name $root
    return $root
}

# Count the cells of the stage
puts "growth: counting [llength [$block getInsts]] instances"
set kind_area [dict create]
set kind_count [dict create]
set unit_area [dict create]
set unit_kind [dict create]
set fill_area 0.0
set fill_count 0
set stage_area 0.0
set found [dict create]
set unclassified [dict create]
set cell_kind [dict create]
set cell_unit [dict create]
proc add {kind unit area {count 1}} {
    accumulate kind_area $area $kind
    dict incr ::kind_count $kind $count
    accumulate unit_kind $area $unit $kind
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    set name [$inst getName]
    set area [master_area $master]
    if {[$master getType] eq "CORE_SPACER" || [string match sky130_fd_sc_hd__decap_* $master_name]
        || [string match sky130_fd_sc_hd__fill_* $master_name]} {
        set fill_area [expr {$fill_area + $area}]
        incr fill_count
        continue
    }
    set stage_area [expr {$stage_area + $area}]

    # Split a synthesized cell's change into the scan swap and resizing
    if {[dict exists $synthesized $name]} {
        lassign [dict get $synthesized $name] type unit base
        dict set found $name 1
        set sized $base
        if {[regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} $type -> flop drive] && [string match sky130_fd_sc_hd__sdf* $master_name]} {
            set twin [find_master sky130_fd_sc_hd__s${flop}_$drive]
            if {$twin eq ""} {
                error "growth: $type of $name has no scan twin in the libraries"
            }
            set sized [master_area $twin]
            add scan $unit [expr {$sized - $base}]
        }
        if {$master_name ne $type && abs($area - $sized) > 1e-6} {
            add [expr {[clock_cell $inst] ? "clock" : "resized"}] $unit [expr {$area - $sized}]
        }
        accumulate unit_area $area $unit
        dict set cell_unit $name $unit
        continue
    }

    # Give a new cell its kind and unit
    set kind [new_kind $inst]
    switch $kind {
        taps { set unit "taps" }
        clock { set unit "clock tree" }
        default { set unit [lindex [root_of $inst] 0] }
    }
    if {$kind eq "other"} {
        regsub -all {\d+} [local_name $inst] N pattern
        dict incr unclassified "$pattern $master_name"
    }
    add $kind $unit $area
    accumulate unit_area $area $unit
    dict set cell_kind $name $kind
    dict set cell_unit $name $unit
}

# Count the synthesized cells that are gone
set removed_buffers 0
dict for {name entry} $synthesized {
    if {[dict exists $found $name]} continue
    lassign $entry type unit base
    add removed $unit [expr {-$base}]
    if {[regexp {__(clk)?buf_} $type]} {
        incr removed_buffers
    }
}
puts [format "growth: %d of %d synthesized cells found, %d removed (%d of them buffers)" [dict size $found] \
    [dict size $synthesized] [expr {[dict size $synthesized] - [dict size $found]}] $removed_buffers]
if {[dict size $found] < [dict size $synthesized] / 2} {
    error "growth: fewer than half of the synthesized cells are in the database, so their names do not match"
}

# Report by kind
puts ""
puts "growth: standard-cell area by kind, against the synthesized netlist"
puts [format "  %-36s %8s %12s %9s" kind cells "area (um2)" "of synth"]
puts [format "  %-36s %8d %12.0f %8.1f%%" "synthesized netlist" [dict size $synthesized] $synthesized_area 100.0]
foreach {kind label} $kinds {
    if {![dict exists $kind_area $kind]} continue
    set area [dict get $kind_area $kind]
    puts [format "  %-36s %8d %+12.0f %+8.1f%%" $label [dict get $kind_count $kind] $area \
        [expr {100 * $area / $synthesized_area}]]
}
set growth [expr {$stage_area - $synthesized_area}]
puts [format "  %-36s %8s %12.0f %+8.1f%%" "stage, without fill" "" $stage_area [expr {100 * $growth / $synthesized_area}]]
puts [format "  %-36s %8d %12.0f" "fill and decap (apart)" $fill_count $fill_area]
set summed [expr {$synthesized_area + [tcl::mathop::+ 0.0 {*}[dict values $kind_area]]}]
if {abs($summed - $stage_area) > 0.01} {
    error [format "growth: the kinds add up to %.1f um2 against %.1f um2 in the database" $summed $stage_area]
}
dict for {pattern count} $unclassified {
    puts "growth: UNCLASSIFIED $count x $pattern"
}

# Report by unit
# New cells count for the unit of the synthesized cell that drives them, clock cells and taps apart.
set shown {scan resized removed placement ports design setup hold antenna clock other}
puts ""
puts "growth: standard-cell area by unit (um2)"
set header [format "  %-22s %9s %9s %8s" unit synthesized stage growth]
foreach kind $shown {
    append header [format " %9s" $kind]
}
puts $header
set units [lsort -real -decreasing -stride 2 -index 1 $unit_synthesized]
foreach unit [concat [dict keys $units] [lsort [lsearch -all -inline -not -regexp [dict keys $unit_area] \
    "^([join [dict keys $units] |])\$"]]] {
    set before [value $unit_synthesized 0.0 $unit]
    set after [value $unit_area 0.0 $unit]
    set line [format "  %-22s %9.0f %9.0f" $unit $before $after]
    if {$before > 0} {
        append line [format " %+7.1f%%" [expr {100 * ($after - $before) / $before}]]
    } else {
        append line [format " %8s" ""]
    }
    foreach kind $shown {
        set area [value $unit_kind 0.0 $unit $kind]
        if {$area == 0.0} {
            append line [format " %9s" .]
        } else {
            append line [format " %+9.0f" $area]
        }
    }
    puts $line
}

# Find the largest buffer trees
# Each new repair cell belongs to the tree of its root pin, which is then walked down to the loads.
set tree_area [dict create]
set tree_cells [dict create]
dict for {name kind} $cell_kind {
    if {$kind ni $repair_kinds} continue
    set root [lindex [dict get $roots $name] 1]
    accumulate tree_area [master_area [[$block findInst $name] getMaster]] $root
    accumulate tree_cells 1 $root $kind
}
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::cell_kind [$inst getName]] && [dict get $::cell_kind [$inst getName]] in $::repair_kinds} {
            set next [output_net $inst]
            if {$next ne ""} {
                lappend loads {*}[tree_loads $next]
            }
        } else {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

# Measure each tree's loads and span
# The span is the half-perimeter of the root and its loads.
set trees [dict create]
dict for {root area} $tree_area {
    if {[regexp {^(.*)/([^/]+)$} $root -> inst_name pin] && [set inst [$block findInst $inst_name]] ne "NULL"} {
        set unit [value $cell_unit [value $macros "?" $inst_name] $inst_name]
        set net [[$inst findITerm $pin] getNet]
        set from_sram [[$inst getMaster] isBlock]
        lassign [$inst getLocation] x y
    } elseif {[set bterm [$block findBTerm $root]] ne "NULL"} {
        set unit "input ports"
        set net [$bterm getNet]
        set from_sram 0
        lassign [$bterm getFirstPinLocation] ok x y
    } else {
        puts "growth: buffer tree root '$root' is neither a pin nor a port"
        continue
    }
    set xs [list $x]
    set ys [list $y]
    set srams 0
    set ports 0
    set loads [tree_loads $net]
    foreach load $loads {
        if {[string match *dbITerm* $load]} {
            lassign [$load getAvgXY] ok load_x load_y
            if {[[[$load getInst] getMaster] isBlock]} {
                incr srams
            }
        } else {
            lassign [$load getFirstPinLocation] ok load_x load_y
            incr ports
        }
        lappend xs $load_x
        lappend ys $load_y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    dict set trees $root [list $area $unit [llength $loads] $srams $ports $from_sram $span]
}

# Report the largest trees
puts ""
puts "growth: largest buffer trees of the repair kinds"
puts [format "  %-58s %-20s %6s %8s %6s %5s %7s  %s" root unit cells area loads srams "span um" kinds]
set listed 0
foreach {root entry} [lsort -real -decreasing -stride 2 -index {1 0} $trees] {
    if {[incr listed] > 20} break
    lassign $entry area unit loads srams ports from_sram span
    set cells [tcl::mathop::+ {*}[dict values [dict get $tree_cells $root]]]
    set mix [join [lmap {kind count} [dict get $tree_cells $root] {string cat $kind " " $count}] ", "]
    puts [format "  %-58s %-20s %6d %8.1f %6d %5d %7.0f  %s" $root $unit $cells $area $loads $srams $span $mix]
}

# Sum the trees by span and load count
set span_limits {100 300 1000 1e9}
set span_names {"under 100 um" "100 to 300 um" "300 to 1000 um" "over 1000 um"}
set load_limits {1 8 32 1e9}
set load_names {"1 load" "2 to 8" "9 to 32" "over 32"}
set table [dict create]
set sram_out {0 0.0}
set sram_in {0 0.0}
set port_trees {0 0.0}
dict for {root entry} $trees {
    lassign $entry area unit loads srams ports from_sram span
    set column 0
    while {$loads > [lindex $load_limits $column]} {
        incr column
    }
    set row 0
    while {$span >= [lindex $span_limits $row]} {
        incr row
    }
    accumulate table $area $row $column
    if {$from_sram} {
        set sram_out [list [expr {[lindex $sram_out 0] + 1}] [expr {[lindex $sram_out 1] + $area}]]
    }
    if {$srams} {
        set sram_in [list [expr {[lindex $sram_in 0] + 1}] [expr {[lindex $sram_in 1] + $area}]]
    }
    if {$unit eq "input ports" || $ports} {
        set port_trees [list [expr {[lindex $port_trees 0] + 1}] [expr {[lindex $port_trees 1] + $area}]]
    }
}
puts ""
puts "growth: area of the [dict size $trees] buffer trees by span and load count (um2)"
set header [format "  %-16s" span]
foreach name $load_names {
    append header [format " %10s" $name]
}
puts $header
foreach name $span_names row {0 1 2 3} {
    set line [format "  %-16s" $name]
    foreach column {0 1 2 3} {
        append line [format " %10.0f" [value $table 0.0 $row $column]]
    }
    puts $line
}
puts [format "growth: %d trees of %.0f um2 start at an SRAM output, %d of %.0f um2 reach an SRAM input" \
    {*}$sram_out {*}$sram_in]
puts [format "growth: %d trees of %.0f um2 start at an input port or reach an output port" {*}$port_trees]

# Take the fences from the floorplan when legalization has removed them
set fence_block $block
if {![llength [$block getRegions]]} {
    if {![file readable $fence_database]} {
        error "growth: the stage has no fences and $fence_database cannot be read"
    }
    puts ""
    puts "growth: reading the fences from $fence_database"
    set fence_db [odb::dbDatabase_create]
    if {[catch {odb::read_db $fence_db $fence_database} message]} {
        error "growth: cannot read $fence_database: $message"
    }
    set fence_block [[$fence_db getChip] getBlock]
}
set fences {}
foreach region [$fence_block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set owners [dict create]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            dict incr owners [lindex [split [$inst getName] /] 0]
        }
    }
    set owner [lindex [lsort -integer -decreasing -stride 2 -index 1 $owners] 0]
    lappend fences [list [$region getName] $boxes $owner]
}

# Measure the rows and cells inside each fence
proc overlap {box boxes} {
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach fence_box $boxes {
        lassign $fence_box fx1 fy1 fx2 fy2
        set dx [expr {min($x2, $fx2) - max($x1, $fx1)}]
        set dy [expr {min($y2, $fy2) - max($y1, $fy1)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy}]
        }
    }
    expr {$area / ($::dbu * $::dbu)}
}
set row_area 0.0
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_area [expr {$row_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set placed_area 0.0
set unplaced 0
set fence_cells [dict create]
set own_inside [dict create]
set own_outside [dict create]
set own_outside_count [dict create]
set fence_units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || ![dict exists $cell_unit $name]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set area [master_area $master]
    set placed_area [expr {$placed_area + $area}]
    set unit [dict get $cell_unit $name]
    foreach fence $fences {
        lassign $fence fence_name boxes owner
        set inside [overlap $cell_box $boxes]
        accumulate fence_cells $inside $fence_name
        if {$inside > 0} {
            accumulate fence_units $inside $fence_name $unit
        }
        if {$unit eq $owner} {
            accumulate own_inside $inside $fence_name
            if {$inside < 0.5 * $area} {
                accumulate own_outside [expr {$area - $inside}] $fence_name
                dict incr own_outside_count $fence_name
            }
        }
    }
}

# Report the fences and the rows outside them
puts ""
if {$unplaced} {
    puts "growth: $unplaced cells are not placed, so the fences are not measured"
} else {
    puts "growth: fences at this stage, without fill (taps counted)"
    puts [format "  %-8s %-20s %10s %10s %8s %10s %14s" fence unit rows cells density "own cells" "own outside"]
    set fence_rows 0.0
    set fence_area 0.0
    foreach fence $fences {
        lassign $fence fence_name boxes owner
        set rows [tcl::mathop::+ 0.0 {*}[lmap box $row_boxes {overlap $box $boxes}]]
        set cells [value $fence_cells 0.0 $fence_name]
        set fence_rows [expr {$fence_rows + $rows}]
        set fence_area [expr {$fence_area + $cells}]
        puts [format "  %-8s %-20s %10.0f %10.0f %7.1f%% %10.0f %6d %7.0f" $fence_name $owner $rows $cells \
            [expr {100 * $cells / $rows}] [value $own_inside 0.0 $fence_name] \
            [value $own_outside_count 0 $fence_name] [value $own_outside 0.0 $fence_name]]
    }
    foreach fence $fences {
        lassign $fence fence_name boxes owner
        set others {}
        foreach {unit area} [lsort -real -decreasing -stride 2 -index 1 [value $fence_units {} $fence_name]] {
            if {$unit ne $owner && $area >= 500} {
                lappend others [format "%s %.0f" $unit $area]
            }
        }
        puts "  $fence_name also holds (um2): [join $others {, }]"
    }
    set free_rows [expr {$row_area - $fence_rows}]
    set free_cells [expr {$placed_area - $fence_area}]
    puts [format "  %-8s %-20s %10.0f %10.0f %7.1f%%" outside "" $free_rows $free_cells [expr {100 * $free_cells / $free_rows}]]
    puts [format "  %-8s %-20s %10.0f %10.0f %7.1f%%" all "" $row_area $placed_area [expr {100 * $placed_area / $row_area}]]
}
puts ""
puts "growth: done"
