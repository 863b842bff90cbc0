# Legalization

# Remove the lane fences
# The fences only guide the global placer. With them in place the legalizer failed to place cells of lane 0
# (DPL-0017) even at 59% of the fence's rows, and the global placer had left some hundreds of a lane's cells
# outside its fence, so the fences are removed before the first legalization.
proc release_fences {} {
    set block [ord::get_db_block]
    set released 0
    foreach group [$block getGroups] {
        set region [$group getRegion]
        odb::dbGroup_destroy $group
        if {$region ne "NULL"} {
            odb::dbRegion_destroy $region
        }
        incr released
    }
    if {$released} {
        puts "legalize: $released lane fences released"
    }
}

# Pull stray buffers into the box of their pins
# repair_design puts some buffers far outside the box of the driver and loads that they join. On the first
# clean build of release 1.2 a buf_12 of lane 0's state loop stood at the south-east corner, 590 um outside
# that box, and its two wires took about 0.9 ns of the worst path once routed. A buffer that is free to move
# and lies more than 20 um outside the box goes to the nearest point of it, which is no farther from any of
# its pins, and the legalizer then finds it a site.
proc pull_in_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set farthest 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![regexp {^sky130_fd_sc_hd__buf_\d+$} [[$inst getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach {pin side} {A driver X load} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                if {$side eq "driver" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} continue
        lassign [$inst getLocation] x y
        set box_x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set box_y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
        set distance [expr {abs($box_x - $x) + abs($box_y - $y)}]
        if {$distance <= 20 * $dbu} continue
        $inst setLocation $box_x $box_y
        incr moved
        set farthest [expr {max($farthest, $distance)}]
    }
    if {$moved} {
        puts [format "legalize: %d buffers pulled into the box of their pins, the farthest by %.1f um" $moved \
            [expr {double($farthest) / $dbu}]]
    }
}

# Legalize
# Repair puts buffers beside the SRAMs' outer pins, where the keep-outs leave no row for up to 440 um, so
# legalization may carry a cell that far.
proc legalize {} {
    release_fences
    pull_in_buffers
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement -max_displacement {2000 600}
}
