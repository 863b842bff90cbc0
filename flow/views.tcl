# Timing views of one corner
source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads

# Database and output folder, the base's unless VIEW_DB and VIEW_DIR name the ECO revision's
set db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/route/$top.odb"}]
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/final"}]
file mkdir $out

# Pick the corner
# Each corner is written in a session of its own. With both corners loaded, the fast view gets the slow
# corner's clock-to-output delays, which hides hold misses at the top level.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set rule_files {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rule_files $corner]} {
    error "views: CORNER must be one of [dict keys $rule_files], not '$corner'"
}
set liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_files $corner].calibre
puts "views: $corner with $liberty and [file tail $rules]"

# Read the corner's views and the final database
read_liberty $liberty
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $db

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_propagated_clock [all_clocks]

# Extract the wires
# This session writes no database, since extraction drops the router's patches from the wires.
extract_parasitics -ext_model_file $rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# Stop on a routed net without parasitics
# Drivers of nets without wires, such as the SRAMs' unused outputs, have none by nature and are left out.
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "views: the parasitic annotation report could not be read"
}
set block [ord::get_db_block]
set missing 0
set wireless 0
foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
        set section $line
        continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*unannotated drivers*" $section]} continue
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
        error "views: unannotated driver $name is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        if {$missing < 10} {
            puts "views: [$net getName] has wires but no parasitics"
        }
        incr missing
    } else {
        incr wireless
    }
}
if {$missing || $partial} {
    error "views: $missing routed nets without parasitics and $partial with part of them"
}
puts "views: every routed net has extracted parasitics, $wireless drivers without wires left out"

# Report timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay min_max -format end -group_path_count 5 -digits 3

# Write the timing model
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
puts "views: wrote $out/${top}_$corner.lib and $out/${top}_$corner.spef"
