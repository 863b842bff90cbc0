# Feed points for the sign-off configuration
source flow/settings.tcl
read_db $build/grid/$top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out signoff/power_sources.toml

# List the centre of each met5 block pin
# The chip's met5 mesh meets the block's straps where they end at the west and east edges, and the grid
# stage puts a pin on each of those ends.
set lines [list "# Feed points of the block's supplies, written by flow/power_sources.tcl from the grid database" \
    "# Each point is the centre of a met5 supply pin at the west or east block edge, in um." "" "\[power.sources\]"]
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "power_sources: $net_name has no block pin"
    }
    set points {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met5"} continue
            lappend points [format {["met5", %.3f, %.3f]} [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    if {![llength $points]} {
        error "power_sources: $net_name has no met5 pin"
    }
    lappend lines "$net_name = \[" {*}[lmap point $points {string cat "    " $point ","}] "\]"
    puts "power_sources: $net_name fed at [llength $points] points"
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "power_sources: wrote $out"
