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

# Fence the lanes and cut the channels' rows to their bands
source flow/regions.tcl


# Insert taps, and leave the keep-outs without blockages
# The global placer fills every area without rows with dummy cells of its own, so hardly any cell lands in a
# keep-out. Hard blockages there would also be charged against every placement fence as fixed area, which made
# the placer diverge.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Cut the pin rows
# They are cut after the taps, since tapcell drops every row inside a keep-out or under a blockage.
source flow/pin_rows.tcl

# Measure the starting utilization over the placer's rows and over all rows
set row_area 0.0
set placer_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
    set row_area [expr {$row_area + $area}]
    if {![pin_row $row]} {
        set placer_area [expr {$placer_area + $area}]
    }
}
set start_utilization [expr {$cell_area / $placer_area}]
puts [format "floorplan: starting utilization %.2f%% (%.0f um2 of cells over %.0f um2 of the placer's rows)" \
    [expr {100 * $start_utilization}] $cell_area $placer_area]
puts [format "floorplan: %.2f%% over all %.0f um2 of rows, pin rows included" \
    [expr {100 * $cell_area / $row_area}] $row_area]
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
