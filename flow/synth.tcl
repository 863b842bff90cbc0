# Synthesis
yosys -import
source flow/settings.tcl
set out $build/synth
file mkdir $out

# Read cells and macros as black boxes
read_liberty -lib -overwrite $slow_lib
foreach lib $sram_libs {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang --keep-hierarchy --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep each unit of the top level as a module of its own
# The floorplan places each unit in its own region, which it finds by the unit's instance name, so flattening
# stops at the units' boundaries.
setattr -set keep_hierarchy 1 $top/c:u_* $top/c:*.u_*
setattr -unset keep_hierarchy $top/c:*reset_sync*

# Map coarse logic
# Adders get a Kogge-Stone carry tree, because ripple chains of the kit's full adder cells are too slow at the
# slow corner. The lanes' one inferred product (quotient by gap) is left unencoded: with Booth encoding its
# upper sum bits differed in structure from the RTL's and sign-off could prove them only by simulation, and
# the reciprocal product is written as Booth rows in the RTL already.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flop after the register bit that it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map logic
# The ORFS script named for area maps for delay (map -B 0.9, then buffering and sizing), which met timing where
# the speed script did not.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
setundef -zero
abc -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps \
    -script $::env(FLOW_HOME)/scripts/abc_area.script

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# Write the netlist and reports
set liberty_args [concat -liberty $slow_lib {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -o $out/$top.stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
