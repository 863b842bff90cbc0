# Clock skew and insertion delay check
source [file join [file dirname [info script]] common.tcl]

run_check clocks {
    source flow/settings.tcl
    set database [need_file [setting CHECK_DB $build/route/$top.odb]]
    set corner [setting CORNER slow]
    set mode [setting MODE func]
    set sdc [need_file constraints/$mode.sdc]
    set report_dir [setting CHECK_OUT $build/checks/clocks]
    set max_skew [setting MAX_SKEW 0.5]
    set max_insertion [setting MAX_INSERTION 3.0]
    set max_macro_offset [setting MAX_MACRO_OFFSET 0.5]
    if {![info exists bank_clock_advance] || ![dict exists $bank_clock_advance $corner]} {
        error "flow/settings.tcl plans no bank clock advance for the $corner corner"
    }
    if {![info exists bank_clock_tolerance] || ![dict exists $bank_clock_tolerance $corner]} {
        error "flow/settings.tcl gives no bank clock tolerance for the $corner corner"
    }

    # Read the corner's views and the database
    set libraries [dict create slow $slow_lib fast $fast_lib]
    if {![dict exists $libraries $corner]} {
        error "unknown corner $corner"
    }
    read_liberty [need_file [dict get $libraries $corner]]
    foreach lib $sram_libs {
        read_liberty [need_file $lib]
    }
    read_db $database
    set block [ord::get_db_block]

    # Read the mode's constraints on the built tree
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Estimate the wires, or extract them where the database is routed
    # Extraction fills only the database, so the wires are written as SPEF and read back into the timer,
    # which would otherwise time every net on its pin loads alone.
    file mkdir $report_dir
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set rules [dict create slow max fast min]
        extract_parasitics -ext_model_file [need_file \
            $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre]
        set spef $report_dir/${mode}_$corner.spef
        write_spef $spef
        read_spef $spef

        # Stop on a routed net without parasitics
        # Drivers of nets without wires, such as tie cells and the SRAMs' unused outputs, are left out.
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set annotation [sta::redirect_string_end]
        if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "the parasitic annotation report could not be read"
        }
        set missing {}
        set wireless 0
        set section ""
        foreach line [split $annotation \n] {
            if {[string match "Found *" $line]} {
                set section $line
                continue
            }
            set name [string trim $line]
            if {$name eq "" || ![string match "Found * unannotated drivers*" $section]} continue
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "unannotated driver $name is not in the design"
            }
            if {[$pin is_top_level_port]} {
                set term [$block findBTerm [get_full_name $pin]]
            } else {
                set term [sta::sta_to_db_pin $pin]
            }
            set net [$term getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                lappend missing [$net getName]
            } else {
                incr wireless
            }
        }
        if {[llength $missing] || $partial} {
            error "[llength $missing] routed nets without parasitics (first [lindex $missing 0]) and $partial with part of them"
        }
        puts "clocks: parasitics extracted from the routed wires and read back, $wireless drivers without wires"
    } else {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layers $clock_wire_layers
        estimate_parasitics -placement
        puts "clocks: the database is not routed, parasitics estimated from placement"
    }

    # Measure the arrival at every clock pin of every clock
    set table [open $report_dir/${mode}_$corner.txt w]
    puts $table "clock kind pins min_ns max_ns mean_ns skew_ns"
    set problems {}
    set banks 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set flops {}
        set macros {}
        set planned {}
        foreach pin [all_registers -clock $clock_name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || ![string is double $arrival]} {
                error "no clock arrival at [get_full_name $pin]"
            }
            if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
                lappend macros $arrival
                set offset 0.0
                set limit $max_macro_offset
                if {[string match $bank_instances [get_full_name [$pin instance]]]} {
                    set offset [expr {0.0 - [dict get $bank_clock_advance $corner]}]
                    set limit [dict get $bank_clock_tolerance $corner]
                    incr banks
                }
                lappend planned [list [get_full_name $pin] $arrival $offset $limit]
            } else {
                lappend flops $arrival
            }
        }
        if {![llength $flops]} {
            error "clock $clock_name reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        foreach kind {flops macros} {
            set arrivals [set $kind]
            if {![llength $arrivals]} continue
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set kind_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set line [format "%s %s %d %.3f %.3f %.3f %.3f" $clock_name $kind [llength $arrivals] $low $high \
                $kind_mean [expr {$high - $low}]]
            puts $table $line
            puts "clocks: $mode $corner $line"
            if {$kind eq "flops" && $high - $low > $max_skew} {
                lappend problems [format "%s skew %.3f ns over %d registers, limit %.3f" $clock_name \
                    [expr {$high - $low}] [llength $arrivals] $max_skew]
            }
            if {$high > $max_insertion} {
                lappend problems [format "%s insertion %.3f ns at %s, limit %.3f" $clock_name $high $kind \
                    $max_insertion]
            }
            if {$kind eq "macros"} {
                foreach item $planned {
                    lassign $item name arrival offset limit
                    set off [expr {$arrival - $mean - $offset}]
                    puts $table [format "%s pin %s %.3f %.3f %.3f" $clock_name $name $arrival $offset $off]
                    puts [format "clocks: %s %s %s %s at %.3f ns, planned %+.3f from the mean, off by %+.3f" $mode \
                        $corner $clock_name $name $arrival $offset $off]
                    if {abs($off) > $limit} {
                        lappend problems [format "%s %s %+.3f ns from the registers' mean %.3f, planned %+.3f, limit %.3f" \
                            $clock_name $name [expr {$arrival - $mean}] $mean $offset $limit]
                    }
                }
            }
        }
    }
    close $table
    if {!$banks} {
        error "no SRAM clock pin matches the bank instances $bank_instances"
    }
    if {[llength $problems]} {
        error "$mode $corner: [join $problems {; }]"
    }
}
