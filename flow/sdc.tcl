# Hand-off constraints of one mode
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
set db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/route/$top.odb"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/final"}]
file mkdir $out
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
if {$mode ni {func shift}} {
    error "sdc: MODE must be func or shift, not '$mode'"
}

# Read the slow corner and the final database
read_liberty $slow_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $db

# Read the mode's constraints on the built tree
# The port budgets are taken from the register whose clock arrives nearest the mean, so the written file
# names that register as each budget's reference pin and needs no script of its own.
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Write them out
write_sdc -digits 4 $out/$mode.sdc
puts "sdc: wrote $out/$mode.sdc"
