# Power grid
set previous_stage scan
source flow/open.tcl
set out $build/grid
file mkdir $out

# Connect supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Met1 rails and met4 straps feed the cells, and met5 straps run across the whole block, over the SRAMs too,
# out to the west and east edges where the chip's met5 mesh joins them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid
# The met5 straps join each SRAM's met4 vccd1 and vssd1 rings wherever they cross them. Core straps come
# within pin_grid_halo of the macros, through the keep-outs, so that both supplies reach the pin rows there.
# A halo kept at the keep-out on the edges without pin rows left pdngen unable to repair the channels
# beside the die-edge bands.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -grid_over_boundary \
    -halo [list $pin_grid_halo $pin_grid_halo $pin_grid_halo $pin_grid_halo]
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Block supply pins at the west and east edges
# Each met5 strap gets a pin where it meets the block edge, so that the grid is fed from the chip's mesh there
# and not along the whole strap.
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
set pin_length [expr {round($power_pin_length * $dbu)}]
foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            foreach {edge x1 x2} [list [$die xMin] [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       [$die xMax] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$box xMin] != $edge && [$box xMax] != $edge} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $met5 $x1 [$box yMin] $x2 [$box yMax]
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {!$pins} {
        error "grid: no met5 strap of $net_name reaches the block edge"
    }
    puts "grid: $net_name fed by $pins met5 pins at the west and east edges"
}

# Check and save
check_supplies
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}
write_db $out/$top.odb
