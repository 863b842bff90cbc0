# Revision-2 reserve

# Time the bank read to update paths with the reserve on top of the setup uncertainty
# Revision 2 puts its shift select inside the model's one-cycle loop after the base is frozen, so the flow
# closes the base with that much more uncertainty at the loop's registers. Pin uncertainty replaces the
# clock's own, so the SDC's 0.4 ns is added here. Sign-off times these registers without the reserve.
proc keep_eco_reserve {} {
    set pins [get_pins -of_objects [get_cells $::eco_reserve_cells] -filter "direction == input && is_clock"]
    if {![llength $pins]} {
        error "reserve: $::eco_reserve_cells match no register"
    }
    set_clock_uncertainty -setup [expr {$::core_setup_uncertainty + $::eco_reserve}] $pins
    puts [format "reserve: %.2f ns kept at %d registers of the model's loop" $::eco_reserve [llength $pins]]
}
