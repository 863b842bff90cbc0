# Clock tree synthesis
set previous_stage detail_place
source flow/open_corners.tcl
source flow/clock_tree.tcl
set out $build/cts
file mkdir $out
set_routing_layers -signal $signal_layers -clock $clock_layers
set started [clock seconds]

# Detach the SRAM clock pins
# They are hung on the register tree once it is built, each through a buffer of its own.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            set iterm [$inst findITerm $name]
            lappend sram_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins detached"

# Stop on a clock net that feeds anything but registers and clock gates
# The tree below is built for registers alone and would put a buffer or inverter there among them.
foreach name {clk ring_clk} {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![get_property [timing_pin $iterm] is_register_clock] && ![string match *sdlclkp* [$master getName]]} {
            error "cts: $name feeds [[$iterm getInst] getName]/[[$iterm getMTerm] getName], no register clock pin"
        }
    }
}

# Place the root buffer
# The core clock is built here, not by clock_tree_synthesis, whose H-trees balanced the four gated branches
# against the free one with chains of up to 12 buffers and still left 1.5 ns of skew at ss. Every register
# sits three cells below the root, a head buffer or clock gate, a spoke and a leaf.
set clock_bands [row_bands]
set port [$block findBTerm clk]
lassign [$port getFirstPinLocation] found x y
lassign [band_point $x $y] band root_x root_y
set port_net [$port getNet]
set root [insert_clock_buffer $port_net [net_loads $port_net] sky130_fd_sc_hd__clkbuf_16 $root_x $root_y \
    clock_root]
set root_net [[$root findITerm X] getNet]
$port_net setSigType CLOCK
puts [format "cts: root buffer at %.1f %.1f um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Move the clock gates beside the root
# Each gate drives spokes of its own, so it takes the largest size.
set gates {}
set free_loads {}
foreach iterm [net_loads $root_net] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        $inst setLocation $root_x $root_y
        replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__sdlclkp_4
    } else {
        lappend free_loads $iterm
    }
}
puts "cts: [llength $gates] clock gates moved beside the root"

# Drive the free registers from a head buffer
set head [insert_clock_buffer $root_net $free_loads sky130_fd_sc_hd__clkbuf_16 $root_x $root_y clock_head]
set free_net [[$head findITerm X] getNet]

# Give each SRAM clock pin a buffer at the nearest row
# The banks' buffers hang on the root's net and skip the head. On the clock pin's net they would skip the
# root as well, but they slowed the root by 0.18 ns there.
set sram_drivers {}
set bank_drivers {}
foreach iterm $sram_pins {
    set bank [string match $bank_instances [[$iterm getInst] getName]]
    set net [expr {$bank ? $root_net : $free_net}]
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    lassign [band_point $x $y] band x y
    set driver [insert_clock_buffer $net [list $iterm] sky130_fd_sc_hd__clkbuf_16 $x $y clock_sram]
    if {$bank} {
        lappend bank_drivers [$driver findITerm A]
    } else {
        lappend sram_drivers [$driver findITerm A]
    }
}

# Build the branches of each domain
# A leaf drives at most 14 registers within 80 um, which keeps their clock pins under 120 ps of slew at ss.
# A spoke beside the root drives up to 16 leaves of one band within 1500 um. A level of branches between
# spokes and leaves made the latest register 0.17 ns later.
set domains [concat [list $free_net] [lmap gate $gates {[$gate findITerm GCLK] getNet}]]
foreach net $domains {
    set registers {}
    foreach iterm [net_loads $net] {
        if {![tree_cell [$iterm getInst]]} {
            lappend registers $iterm
        }
    }
    set leaves [buffer_level $net $registers 14 80 sky130_fd_sc_hd__clkbuf_16 clock_leaf]
    if {$net eq $free_net} {
        set leaves [concat $leaves $sram_drivers]
    }
    set spokes [buffer_level $net $leaves 16 1500 sky130_fd_sc_hd__clkbuf_16 clock_spoke [list $root_x $root_y] \
        $clock_spoke_spread]
    $net setSigType CLOCK
    puts [format "cts: %s drives %d registers through %d leaves and %d spokes" [$net getName] \
        [llength $registers] [llength $leaves] [llength $spokes]]
}

# Drive the bank buffers from spokes beside the root
set spokes [buffer_level $root_net $bank_drivers 8 100000 sky130_fd_sc_hd__clkbuf_16 clock_bank \
    [list $root_x $root_y]]
puts "cts: [llength $bank_drivers] bank clock pins on [llength $spokes] spokes"

# Build the ring clock
set ring_net [[$block findBTerm ring_clk] getNet]
set registers [net_loads $ring_net]
set leaves [buffer_level $ring_net $registers 14 80 sky130_fd_sc_hd__clkbuf_16 clock_ring_leaf]
buffer_level $ring_net $leaves 8 400 sky130_fd_sc_hd__clkbuf_16 clock_ring_branch
$ring_net setSigType CLOCK
puts "cts: ring_clk drives [llength $registers] registers through [llength $leaves] leaves"

# Legalize the tree
# The clocks are propagated first, since placement estimates leave out the wires of ideal clocks.
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Pad the early spokes at the slow corner
# Each spoke is padded at its input, beside the root, towards the latest arrival of the unpadded tree, and
# timed again until it changes no more. The leaves are not padded, since padding at the far end of a spoke
# wire takes its delay from the spoke's slew, which the routed wire sets.
sta::worst_slack_cmd max
set target [tcl::mathfunc::max {*}[lmap iterm [level_inputs clock_spoke] {latest_arrival $iterm}]]
for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [balance_level clock_spoke $target] earliest latest changes
    puts [format "cts: spokes %.3f to %.3f ns at ss against %.3f, %d padding cells changed" $earliest $latest \
        $target $changes]
    if {!$changes} {
        break
    }
}

# Pad the SRAM clock pins to their planned arrival
for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [balance_srams] mean changes
    puts [format "cts: registers' mean arrival %.3f ns at ss, %d padding cells at the SRAM pins" $mean $changes]
}

# Legalize the tree and lock it
# Repair and legalization then work around the tree and leave its balance alone.
legalize
set tree_cells {}
foreach inst [$block getInsts] {
    if {[tree_cell $inst] || $inst in $gates} {
        lappend tree_cells $inst
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
puts "cts: tree of [llength $tree_cells] cells built in [expr {[clock seconds] - $started}] s"

# Take the port budgets from the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_corners "cts: before repair"

# Repair setup, then hold
repair_timing -setup -max_utilization 85
repair_hold 0.1

# Legalize, then repair what legalization moved
# Repair's buffers go where the rows are already full beside the SRAM pins and at the east edge, and
# legalization carries some of them and their neighbours hundreds of microns, so their drivers see long
# wires that only a second round of repair sizes for. That round repairs hold as well, since without it the
# buffers that repair_design put on rst_n left 5 ps on its removal check at the reset synchronizer.
legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -max_utilization 85
repair_hold 0.1
legalize
foreach inst $tree_cells {
    $inst setPlacementStatus PLACED
}

# Balance the tree again on global routes
# The spoke wires detour around the congested channels, by up to 1.8 times their placement estimate on the
# global route, so the padding chosen on placement estimates no longer matches. Each pass routes every net,
# pads the spokes and SRAM pins towards the latest unpadded spoke on that route, takes out the padding that
# a late spoke can spare, and legalizes. The edits are made in the database, and every pass routes afresh
# because the router's incremental estimate of the edited nets is not reliable.
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
proc route_globally {} {
    global_route -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
}
set clock_parasitics global_routing
for {set pass 1} {$pass <= 3} {incr pass} {
    route_globally
    sta::worst_slack_cmd max

    # Hang the latest free spokes on the root's net
    # A free spoke that arrives after every gated one would set the padding target for the whole tree, so
    # it skips the head, as the bank spokes do.
    if {$pass == 1} {
        set gated_latest 0.0
        set free_spokes {}
        foreach iterm [level_inputs clock_spoke] {
            set first $iterm
            while {[set pad [pad_ahead $first]] ne ""} {
                set first [$pad findITerm A]
            }
            if {[$first getNet] eq $free_net} {
                lappend free_spokes $iterm
            } else {
                set gated_latest [expr {max($gated_latest, [unpadded_arrival $iterm])}]
            }
        }
        set moved 0
        foreach iterm $free_spokes {
            if {[unpadded_arrival $iterm] > $gated_latest} {
                while {[set pad [pad_ahead $iterm]] ne ""} {
                    remove_pad $pad
                }
                $iterm disconnect
                $iterm connect $root_net
                incr moved
            }
        }
        estimate_clock_wires
        sta::worst_slack_cmd max
        puts [format "cts: %d free spokes later than the gated ones at %.3f ns moved to the root's net" $moved \
            $gated_latest]
    }

    set target [tcl::mathfunc::max {*}[lmap iterm [level_inputs clock_spoke] {unpadded_arrival $iterm}]]
    lassign [balance_level clock_spoke $target] earliest latest changes
    lassign [balance_srams] mean sram_changes
    puts [format "cts: pass %d on the global route, spokes %.3f to %.3f ns at ss against %.3f, registers' mean %.3f ns, %d padding cells changed" \
        $pass $earliest $latest $target $mean [expr {$changes + $sram_changes}]]
    legalize
    if {$changes + $sram_changes == 0} {
        break
    }
}
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree on a new global route
route_globally
foreach corner {slow fast} {
    puts "cts: clock skew and latency at the $corner corner"
    report_clock_skew -scenes $corner -digits 3
    report_clock_latency -scenes $corner -digits 3
}
set cells {}
foreach inst [$block getInsts] {
    if {[tree_cell $inst] || $inst in $gates} {
        dict incr cells [[$inst getMaster] getName]
    }
}
dict for {cell count} $cells {
    puts [format "cts: %4d %s" $count $cell]
}

# Compare each SRAM's clock arrival with its plan
sta::worst_slack_cmd max
foreach corner {slow fast} {
    set arrivals {}
    set srams {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} {
            lappend srams $pin
        } else {
            lappend arrivals [clock_arrival $pin $corner]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "cts: %s core_clk registers %.3f to %.3f ns, mean %.3f ns at %d registers" $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [llength $arrivals]]
    foreach pin $srams {
        set planned 0.0
        if {[string match $bank_instances [get_full_name [$pin instance]]]} {
            set planned [expr {0.0 - [dict get $bank_clock_advance $corner]}]
        }
        set arrival [clock_arrival $pin $corner]
        puts [format "cts: %s %-50s %.3f ns, %+.3f ns from the mean, planned %+.3f" $corner [get_full_name $pin] \
            $arrival [expr {$arrival - $mean}] $planned]
    }
}

# Report the paths through the banks
set banks [get_cells -filter "ref_name =~ sky130_sram_*" $bank_instances]
puts "cts: bank read data to the update registers"
report_checks -path_delay max -scenes slow -through [get_pins -of_objects $banks -filter "name =~ dout1*"] \
    -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
puts "cts: paths into the bank read addresses"
report_checks -path_delay max -scenes slow -to [get_pins -of_objects $banks -filter "name =~ addr1* || name == csb1"] \
    -group_path_count 3 -endpoint_path_count 1 -format end -digits 3

# Report timing
report_design_area
report_corners cts

# Check and save
check_macros
check_supplies
check_constrained
write_db $out/$top.odb
puts "cts: stage took [expr {[clock seconds] - $started}] s"
