# Pin cells, pin rows and port registers

# Find the SRAM signal inputs
# The clock pins are left to the clock tree, and pins without a net need no cell.
proc sram_inputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in {clk0 clk1} || [$iterm getNet] eq "NULL"} continue
            lappend pins $iterm
        }
    }
    return $pins
}

# Find the SRAM signal outputs that drive a net
proc sram_outputs {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Find the layer of a pin's shapes
proc pin_layer {iterm} {
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                return [[$box getTechLayer] getName]
            }
        }
    }
    return ""
}

# Find how far a pin's own cell may stand
# A met4 pin's wire reaches its driver's diffusion on met4 whatever the route, so the driver's output
# protects it over about 110 um. A met3 pin's stub may reach the driver only through met4, which leaves it
# unprotected on met3 beyond about 15 um, so its cell stands close.
proc pin_reach_of {iterm} {
    expr {[pin_layer $iterm] eq "met4" ? $::pin_reach_met4 : $::pin_reach}
}

# Find the macro edge that a pin lies on
proc pin_side {iterm} {
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set best ""
    foreach {side distance} [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                                  south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]] {
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return $best
}

# Tell the rows kept for pin cells from the placer's rows
proc pin_row {row} {
    string match pin_row_* [$row getName]
}

# Measure the distance from a point to a box, in dbu
proc box_distance {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    expr {$dx + $dy}
}

# Find a stream port's registers
# They are the registers that every path from the port reaches within two gates, such as the gates of a
# register's hold multiplexer, or that drive the port alone through as many. Buffers and the delay cells of
# hold repair do not count as gates.
# A port whose paths run on, such as a ready input that stalls a pipeline, has none.
proc port_registers {net input} {
    set frontier [list $net]
    set flops {}
    for {set depth 0} {$depth <= 2 && [llength $frontier]} {incr depth} {
        set next {}
        for {set index 0} {$index < [llength $frontier]} {incr index} {
            set current [lindex $frontier $index]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                if {[$master isBlock]} {
                    return {}
                }
                if {[string match sky130_fd_sc_hd__sdf* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] ne ($input ? "D" : "Q")} {
                        return {}
                    }
                    lappend flops $inst
                    continue
                }
                set buffer [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [$master getName]]
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
                    if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
                        if {$buffer} {
                            lappend frontier $other_net
                        } else {
                            lappend next $other_net
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    set flops [lsort -unique $flops]
    if {[llength $frontier] || [llength $flops] > 2} {
        return {}
    }
    return $flops
}
