# Pin cells and port registers
set previous_stage grid
source flow/open.tcl
source flow/pin_queries.tcl
set out $build/pin_cells
file mkdir $out
set site_step [expr {round($site_width * $dbu)}]
set reach [expr {round($pin_reach * $dbu)}]
set tie_reach [expr {round($pin_tie_reach * $dbu)}]

# Record which sites are taken, row by row
# Only the taps and the macros are placed at this stage.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_step} {
        set taken([$box yMin],$x) 1
    }
}

# Place a cell at the free site nearest a point, within a distance, and fix it there
# Pin cells may stand in any row, port registers only in the placer's rows.
# A tie cell keeps a free site on each side, as the legalizer pads it.
proc place_near {inst x y limit {pin_rows 1}} {
    global rows taken site_step
    set pad [expr {[string match *conb* [[$inst getMaster] getName]] ? 1 : 0}]
    set width [expr {[[$inst getMaster] getWidth] / $site_step + 2 * $pad}]
    set best ""
    foreach entry $rows {
        lassign $entry row row_y
        if {!$pin_rows && [pin_row $row]} continue
        set box [$row getBBox]
        set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
        if {$dy > $limit || ($best ne "" && $dy >= [lindex $best 0])} continue
        set first [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site_step - $width / 2) * $site_step}]
        set last [expr {[$box xMax] - $width * $site_step}]
        set first [expr {min($first, $last)}]
        for {set step 0} {$step * $site_step <= $limit} {incr step} {
            foreach site_x [list [expr {$first + $step * $site_step}] [expr {$first - $step * $site_step}]] {
                if {$site_x < [$box xMin] || $site_x > $last} continue
                set distance [expr {abs($site_x + $width * $site_step / 2 - $x) + $dy}]
                if {$distance > $limit || ($best ne "" && $distance >= [lindex $best 0])} continue
                set free 1
                for {set index 0} {$index < $width} {incr index} {
                    if {[info exists taken($row_y,[expr {$site_x + $index * $site_step}])]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $distance $row $site_x $row_y]
                }
            }
            if {$best ne "" && [lindex $best 0] <= $dy + $step * $site_step} break
        }
    }
    if {$best eq ""} {
        error "pin_cells: no free site within [expr {$limit / 1000.0}] um of [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
    }
    lassign $best distance row site_x row_y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$site_x + $pad * $site_step}] $row_y
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst placed_by_pin_step 1
    for {set index 0} {$index < $width} {incr index} {
        set taken($row_y,[expr {$site_x + $index * $site_step}]) 1
    }
    return $distance
}

# Find a net's driver
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Give each SRAM input a cell of its own beside the pin
# A pin tied to a constant gets a tie cell of its own, closer than a buffer, since a tie cell's output has no
# diffusion to protect the wire, or where no site is that close, a buffer fed by its own tie cell. Any other
# pin gets a buffer with a diode at its input,
# which protects the long wire from the logic in the channels. The net from the cell to the pin is kept from
# repair, which would otherwise buffer it. The cells themselves are not, since repair must be free to buffer
# the nets that feed them.
set buffer_master [[ord::get_db] findMaster $pin_buffer]
set diode_master [[ord::get_db] findMaster $pin_diode]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set buffers 0
set ties 0
set farthest 0
set untouched {}
foreach iterm [sram_inputs] {
    set net [$iterm getNet]
    set driver [driver_of $net]
    lassign [$iterm getAvgXY] found x y
    set index [expr {$buffers + $ties}]
    set pin_net [odb::dbNet_create $block pin_net_$index]
    $iterm disconnect
    $iterm connect $pin_net
    lappend untouched $pin_net
    set tied [expr {$driver ne "" && [[$driver getInst] getMaster] eq $tie_master}]

    # Tie the pin from beside it where a site is that close
    if {$tied} {
        set cell [odb::dbInst_create $block $tie_master pin_tie_$index]
        [$cell findITerm [[$driver getMTerm] getName]] connect $pin_net
        if {![catch {place_near $cell $x $y $tie_reach} distance]} {
            set farthest [expr {max($farthest, $distance)}]
            incr ties
            continue
        }

        # Otherwise drive it from a buffer whose input the tie cell holds
        [$cell findITerm [[$driver getMTerm] getName]] disconnect
        set net [odb::dbNet_create $block pin_tie_net_$index]
        [$cell findITerm [[$driver getMTerm] getName]] connect $net
        lappend untouched $net
    }

    # Buffer the pin, with a diode at the buffer's input
    set buffer [odb::dbInst_create $block $buffer_master pin_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    set diode [odb::dbInst_create $block $diode_master pin_diode_$index]
    [$diode findITerm DIODE] connect $net
    set farthest [expr {max($farthest, [place_near $buffer $x $y [expr {round([pin_reach_of $iterm] * $dbu)}]])}]
    set box [$buffer getBBox]
    place_near $diode [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] $reach
    if {$tied} {
        place_near $cell [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}] $reach
        incr ties
    }
    incr buffers
}
puts [format "pin_cells: the farthest pin cell stands %.1f um from its pin" [expr {$farthest / double($dbu)}]]
puts "pin_cells: $buffers SRAM inputs have buffers of their own and $ties tie cells of their own"

# Give each input port a buffer and a diode of its own beside its pin
# A port brings no diffusion to its wire, and the rows beside the symbol pins fill up before repair's cells
# come: on the tenth pass the diodes that global placement put beside the symbol ports' buffers landed up to
# 40 um away, joined the net only above met3, and 11 of the buffers stayed over the antenna ratio. Here the
# rows are still empty, so the buffer stands in the nearest row with its diode at its input, and the net
# from the pin is kept from repair, so that hold and setup repair work behind the buffer. The clock inputs
# are left to the tree, and a port with no row within port_reach to global placement's port buffers.
set port_buffer_master [[ord::get_db] findMaster $pin_buffer]
set port_limit [expr {round($port_reach * $dbu)}]
set port_buffers 0
set far_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    if {[sta::is_clock_src [sta::get_port_pin [get_ports [$bterm getName]]]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
    if {[catch {place_near $buffer $x $y $port_limit} distance]} {
        odb::dbInst_destroy $buffer
        lappend far_ports [$bterm getName]
        continue
    }
    set loads [$net getITerms]
    set port_net [odb::dbNet_create $block port_net_$port_buffers]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    set diode [odb::dbInst_create $block $diode_master port_diode_$port_buffers]
    [$diode findITerm DIODE] connect $net
    set box [$buffer getBBox]
    place_near $diode [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}] $reach
    lappend untouched $net
    incr port_buffers
}
puts "pin_cells: $port_buffers input ports have a buffer and a diode of their own"
puts "pin_cells: [llength $far_ports] input ports have no row within $port_reach um: [lsort $far_ports]"

# Put each stream port's register beside its pin
# The registers are those of port_registers. Where a port bit feeds two registers, as the symbol input's two
# entries do, one of them is fixed beside the pin and the placer brings the other. The port's own buffer is
# added at global placement, between the pin and the register.
# Serve the ports farthest from any row first, since they have the fewest sites within reach.
set placed 0
set without {}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lassign [$bterm getFirstPinLocation] found x y
    set nearest ""
    foreach row [$block getRows] {
        set distance [box_distance [$row getBBox] $x $y]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend ports [list $bterm $nearest]
}
foreach entry [lsort -integer -decreasing -index 1 $ports] {
    set bterm [lindex $entry 0]
    set name [$bterm getName]
    set matched 0
    foreach pattern $stream_ports {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} continue
    set registers [port_registers [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    if {![llength $registers]} {
        lappend without $name
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] 0]
    if {$fix_port_registers && ![$inst isFixed]} {
        place_near $inst $x $y $port_limit 0
        incr placed
    }
}
puts "pin_cells: $placed port registers fixed beside their pins"
puts "pin_cells: [llength $without] stream ports reach no register of their own: [lsort $without]"
odb::dbStringProperty_create $block ports_without_register [lsort $without]

# Connect supplies, then keep the pin nets from repair
global_connect
check_supplies
foreach object $untouched {
    $object setDoNotTouch 1
}
write_db $out/$top.odb
