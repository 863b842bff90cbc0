# Scan chain stitching

# Order cells along rows of bands, west to east and back, so that each chain hop is short
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Find the scan flops of each clock
# Chain 7 holds the ring domain and chains 0 to 6 the core, as the plan's scan section sets out. The ring
# flops are matched as database instances, since the database keeps the escapes of bus-bit names and the timer
# drops them. Matched by name, the 67 ring flops with bus names went into chain 6 on placement 34.
set ring_insts [dict create]
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
    dict set ring_insts [sta::sta_to_db_inst $cell] 1
}
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    if {[dict exists $ring_insts $inst]} {
        lappend ring_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set band [expr {round(50.0 * $dbu)}]
set core_flops [serpentine $core_flops $band]
set chains {}
set core_chains 7
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine $ring_flops $band]

# Stitch each chain from its scan_in to its scan_out
# A chain must not end on a synchronizer's first stage, whose output may be metastable when it is captured,
# so such a flop trades places with the one before it.
set index 0
foreach flops $chains {
    if {[llength $flops] < 2} {
        error "stitch: chain $index has [llength $flops] flops"
    }
    if {[string match *stage1* [[[[lindex $flops end] findITerm Q] getNet] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[$flop getName]"]
            $output connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net

    # Remove the port's old tie-low driver
    # The RTL ties scan_out low, and the net left behind keeps the port's name, so a netlist written from the
    # database would give the port a second driver.
    if {![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        $input disconnect
                    }
                }
                odb::dbInst_destroy $driver
            }
        }
        odb::dbNet_destroy $tie_net
    }
    puts "stitch: chain $index has [llength $flops] flops"
    incr index
}
