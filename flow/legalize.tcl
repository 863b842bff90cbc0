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

# Legalize
# Repair puts buffers beside the SRAMs' outer pins, where the keep-outs leave no row for up to 440 um, so
# legalization may carry a cell that far.
proc legalize {} {
    release_fences
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement -max_displacement {2000 600}
}
