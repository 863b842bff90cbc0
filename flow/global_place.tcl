# Global placement
set previous_stage pin_cells
source flow/open.tcl
set out $build/global_place
file mkdir $out

# Place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density $place_density

# Fill the free sites of the pin rows
# The global placer needs the blockages over the pin rows, but the legalizer takes no site under a blockage
# for part of a row, so the blockages go here and fixed filler cells take every free site, which keeps the
# rows for the pin cells.
source flow/pin_queries.tcl
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}
set site_step [expr {round($site_width * $dbu)}]
set fill_masters [lmap size {8 4 2 1} {[ord::get_db] findMaster sky130_fd_sc_hd__fill_$size}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_step} {
        set taken([$box yMin],$x) 1
    }
}
set fills 0
foreach row [$block getRows] {
    if {![pin_row $row]} continue
    set box [$row getBBox]
    set x [$box xMin]
    while {$x < [$box xMax]} {
        if {[info exists taken([$box yMin],$x)]} {
            incr x $site_step
            continue
        }
        set free 0
        while {$x + $free * $site_step < [$box xMax] && ![info exists taken([$box yMin],[expr {$x + $free * $site_step}])]} {
            incr free
        }
        foreach master $fill_masters {
            set width [expr {[$master getWidth] / $site_step}]
            while {$free >= $width} {
                set fill [odb::dbInst_create $block $master pin_fill_$fills]
                $fill setOrient [$row getOrient]
                $fill setLocation $x [$box yMin]
                $fill setPlacementStatus FIRM
                incr fills
                incr x [expr {$width * $site_step}]
                incr free -$width
            }
        }
    }
}
global_connect
puts "global_place: $fills filler cells take the free sites of the pin rows"

# Release the port registers
# They stood fixed while the placer arranged the logic round them. Repair may resize them from here on, so
# the legalizer must be free to move them, which it does only as far as it needs. The pin cells stay fixed.
set released 0
foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst placed_by_pin_step] ne "NULL"
        && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "global_place: $released port registers released to the legalizer"

# Stitch the scan chains
source flow/stitch.tcl

# Give every tie load a tie cell of its own beside it
# Synthesis leaves one tie cell for each constant, and on placement 34 one conb_1 drove 25 pins over
# 2,392 x 1,490 um, among them bank 2's web0 at 2.29 ns of slew.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Buffer ports and repair slew, capacitance and fanout
# The parasitics are estimated afresh first, since the timing-driven placer leaves them from its last
# virtual repair and repair_design then sees only a few of the violations.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design

# Give each remaining input port's buffer a diode, and keep the port nets from repair
# These are the ports that the pin step found no row for (the south edge's). A port brings no diffusion to its
# wire. On the ninth pass hold repair put a delay cell straight on each symbol port, 34 to 63 um from its pin,
# and 26 of those gates stayed over the antenna ratio with no free site for a diode near them. With the port
# net kept from repair, hold and setup repair work behind the port buffer, whose diode stands beside it.
set port_diodes 0
set index 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
    if {[sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    set box [[[lindex $loads 0] getInst] getBBox]
    while {[$block findInst port_diode_$index] ne "NULL"} {
        incr index
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $pin_diode] port_diode_$index]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr port_diodes
}
puts "global_place: $port_diodes input ports have a diode beside their buffer, and their nets are kept from repair"

# Legalize the buffers that repair added, so that the placed database holds no cell in a pin row
legalize
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

# Check and save
check_macros
check_supplies
check_constrained
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
write_db $out/$top.odb
