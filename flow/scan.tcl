# Scan replacement
set previous_stage floorplan
source flow/open.tcl
set out $build/scan
file mkdir $out

# Swap every flop for its scan twin
# OpenROAD's scan_replace takes the twin with an inverted output as well (sdfrbp for dfrtp), so the swap is
# done here to keep each flop's own footprint and pins. The scan enable joins scan_en at once; the scan inputs
# stay open until the chains are stitched. A twin joins its flop's fence.
set scan_enable [[$block findBTerm scan_en] getNet]
set libraries [[ord::get_db] getLibs]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_(\d+)$} [$master getName] -> kind drive]} continue
    set twin ""
    foreach library $libraries {
        set found [$library findMaster sky130_fd_sc_hd__s${kind}_$drive]
        if {$found ne "NULL"} {
            set twin $found
        }
    }
    if {$twin eq ""} {
        error "scan: [$master getName] of [$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    $inst rename "${name}.unscanned"
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}

# Save
write_db $out/$top.odb
