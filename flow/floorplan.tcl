# Floorplan
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set out $build/floorplan
file mkdir $out

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_verilog $build/synth/$top.v
link_design $top
read_constraints constraints/func.sdc

# Measure the standard-cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "floorplan: %d standard cells of %.0f um2, %d macros" \
    [expr {[llength [$block getInsts]] - [llength $macros]}] $cell_area [llength $macros]]

# Size the core and place the macros
source flow/macros.tcl

# Cut rows and insert taps
cut_rows -halo_width_x $keepout_x -halo_width_y $keepout_y -row_min_width 14

# Drop rows from the slivers between the outer keep-outs and the core edge
# The macro rows snap to a 6.9 um grid, so a sliver of a row or two can remain there, which no met4 strap
# reaches and which is too thin to hold a tap.
set core [$block getCoreArea]
set north_limit [expr {[tcl::mathfunc::max {*}[lmap inst $row_macros(top) {[$inst getBBox] yMax}]] + round($keepout_y * $dbu)}]
set south_limit [expr {[tcl::mathfunc::min {*}[lmap inst $row_macros(bottom) {[$inst getBBox] yMin}]] - round($keepout_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMax] > $north_limit && [$core yMax] - $north_limit < 14 * $dbu)
        || ([$box yMin] < $south_limit && $south_limit - [$core yMin] < 14 * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# Keep a row island for the clock root above the clock pin
# The clock, reset and test pins stand in the bottom row's gap nearest the middle of the block. Between the
# two keep-outs that gap keeps a column too narrow for rows of the usual minimum width, and three short rows
# there, just below the macro row, hold the clock root beside its pin. A soft blockage keeps the placer's
# logic out of them.
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set bottom [lsort -integer -index 0 [lmap inst $row_macros(bottom) {list [[$inst getBBox] xMin] $inst}]]
set island_gap ""
foreach west [lrange $bottom 0 end-1] east [lrange $bottom 1 end] {
    set low [[[lindex $west 1] getBBox] xMax]
    set high [lindex $east 0]
    set distance [expr {abs(($low + $high) / 2 - $middle_x)}]
    if {$island_gap eq "" || $distance < [lindex $island_gap 0]} {
        set island_gap [list $distance $low $high [tcl::mathfunc::min [[[lindex $west 1] getBBox] yMin] \
            [[[lindex $east 1] getBBox] yMin]]]
    }
}
lassign $island_gap distance gap_low gap_high macro_floor
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set island_x1 [expr {[$core xMin] + ($gap_low + $halo_x - [$core xMin] + $site_step - 1) / $site_step * $site_step}]
set island_sites [expr {($gap_high - $halo_x - $island_x1) / $site_step}]
set island_top [expr {[$core yMin] + ($macro_floor - [$core yMin]) / $row_step * $row_step}]
set reference [lindex [$block getRows] 0]
set reference_level [expr {([[$reference getBBox] yMin] - [$core yMin]) / $row_step}]
for {set index 0} {$index < $clock_island_rows} {incr index} {
    set row_y [expr {$island_top - ($clock_island_rows - $index) * $row_step}]
    set level [expr {($row_y - [$core yMin]) / $row_step}]
    set orient [$reference getOrient]
    if {($level - $reference_level) % 2} {
        set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
    }
    odb::dbRow_create $block clock_island_$index [$reference getSite] $island_x1 $row_y $orient HORIZONTAL \
        $island_sites $site_step
}
set island_box [list [expr {$island_x1 / double($dbu)}] [expr {($island_top - $clock_island_rows * $row_step) / double($dbu)}] \
    [expr {($island_x1 + $island_sites * $site_step) / double($dbu)}] [expr {$island_top / double($dbu)}]]
create_blockage -region $island_box -soft
puts [format "floorplan: clock island of %d rows of %.2f um from %.2f %.2f to %.2f %.2f" $clock_island_rows \
    [expr {$island_sites * $site_width}] {*}$island_box]

# Fence the lanes and cut the channels' rows to their bands
source flow/regions.tcl

# Insert taps, and leave the keep-outs without blockages
# The global placer fills every area without rows with dummy cells of its own, so hardly any cell lands in a
# keep-out. Hard blockages there would also be charged against every placement fence as fixed area, which made
# the placer diverge.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Tap each row of the clock island at its west end
# The tap pattern misses rows this short.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
foreach row [$block getRows] {
    if {![string match clock_island* [$row getName]]} continue
    set box [$row getBBox]
    set tap [odb::dbInst_create $block $tap_master [$row getName]_tap]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
}

# Measure the starting utilization
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set start_utilization [expr {$cell_area / $row_area}]
puts [format "floorplan: starting utilization %.2f%% (%.0f um2 of cells over %.0f um2 of rows)" \
    [expr {100 * $start_utilization}] $cell_area $row_area]
if {$start_utilization < $utilization} {
    puts "floorplan: WARNING starting utilization is below the target of [expr {100 * $utilization}]%"
}
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Make tracks and place pins
source $platform_dir/make_tracks.tcl
source flow/pins.tcl

# Record the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check and save
check_macros
check_constrained
write_db $out/$top.odb
