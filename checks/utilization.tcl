# Starting utilization check
source [file join [file dirname [info script]] common.tcl]

run_check utilization {
    set build [setting BUILD build]
    set database [need_file [setting CHECK_DB $build/floorplan/rans_enc.odb]]
    set target [setting UTILIZATION_TARGET 0.48]
    puts "utilization: reading $database"
    read_db $database
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "$database holds no block"
    }
    set dbu [$block getDbUnitsPerMicron]

    # Sum the placer's rows and the pin rows
    # The pin rows beside the SRAM pins hold only the pin cells, so the target is measured over the placer's rows.
    set row_area 0.0
    set pin_area 0.0
    set rows 0
    set pin_rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {[$box dx] * double([$box dy]) / ($dbu * $dbu)}]
        if {[string match pin_row_* [$row getName]]} {
            set pin_area [expr {$pin_area + $area}]
            incr pin_rows
        } else {
            set row_area [expr {$row_area + $area}]
            incr rows
        }
    }
    if {!$rows} {
        error "the database has no placement rows"
    }
    puts [format "utilization: %d placer rows of %.0f um2, %d pin rows of %.0f um2" $rows $row_area $pin_rows $pin_area]

    # Read the synthesized cell area that the floorplan stored
    set property [odb::dbDoubleProperty_find $block synthesized_cell_area]
    if {$property eq "NULL"} {
        error "the database has no synthesized_cell_area property"
    }
    set cell_area [$property getValue]
    puts [format "utilization: synthesized standard-cell area %.0f um2 (property)" $cell_area]

    # Recount the cell area without macros and taps
    # Taps are the only cells that the floorplan adds, so on its own database the count must match the property.
    set counted 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
        set counted [expr {$counted + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr cells
    }
    puts [format "utilization: %d standard cells of %.0f um2 in the database" $cells $counted]
    if {abs($counted - $cell_area) > 0.001 * $cell_area} {
        error [format "the database holds %.0f um2 of cells against the stored %.0f um2, so it is not the floorplan's" \
            $counted $cell_area]
    }

    # Compare with the target
    set measured [expr {$cell_area / $row_area}]
    puts [format "utilization: starting utilization %.2f%% over the placer's rows, target at least %.2f%%" \
        [expr {100 * $measured}] [expr {100 * $target}]]
    puts [format "utilization: %.2f%% over all rows, pin rows included" [expr {100 * $cell_area / ($row_area + $pin_area)}]]
    if {$measured < $target} {
        error [format "starting utilization %.2f%% is below %.2f%%" [expr {100 * $measured}] [expr {100 * $target}]]
    }
}
