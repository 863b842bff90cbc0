# Revision-2 synthesis
yosys -import
source flow/settings.tcl
set out $build/synth
file mkdir $out

# Read cells and macros as black boxes
read_liberty -lib -overwrite $slow_lib
foreach lib $sram_libs {
    read_liberty -lib -overwrite $lib
}

# Read the patched RTL
read_slang --keep-hierarchy --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the units as the base synthesis does
setattr -set keep_hierarchy 1 $top/c:u_* $top/c:*.u_*
setattr -unset keep_hierarchy $top/c:*reset_sync*

# Map coarse logic and flops as the base synthesis does
# Without Booth encoding, as in the base: with it the lanes' product differed in structure from the base's
# and sign-off's equivalence check left eight of their registers undecided (eleventh pass).
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Map the context model
# The ECO adds every new cell of the model to the base, and it may add or move at most 300 cells. The model
# is therefore mapped for area, and the ECO stage buffers and sizes the new cells once they are placed.
setundef -zero
select -set model context_model*

# Find the final select and the warm-up cone
# Mapped with the model, the select on u[1] is folded into the adders and the bypass logic behind them, which
# puts u[1] through several levels of the update paths. Mapped apart, each bit of the moved word gets one
# mux with u[1] on its select. The warm-up result depends on u[0], bit 1 of each count and the direction
# only, so its cone stops at the selected word and at the registers.
set stops {-sky130_fd_sc_hd__dfxtp_1:-sky130_fd_sc_hd__dfrtp_1:-sky130_sram_2kbyte_1rw1r_32x512_8}
select -set final_select @model w:moved_word* %i {%ci1:+[Y]} t:* %i
select -set selected_cone @model w:selected_word* %i %ci*:$stops
select -set warm_cone @model w:warm_word* %i %ci*:$stops @selected_cone %d {t:$_*} %i

# Map the model for area, the warm-up cone for depth, then the select
# The ECO copies the bypass logic of the eight bits whose base cells take the adder output into the bypass
# directly. Through a222oi_1 and nand2_1 that copy took 1.5 ns after the select on placement 34, and through
# a22oi and nand3 it takes 0.5 ns, so the a222oi and the non-inverting AO cells are kept out of the model.
# At the least depth (-D 1) the warm-up cone has three levels, against seven when mapped for area.
abc -liberty $slow_lib {*}$dont_use_args -dont_use sky130_fd_sc_hd__a222oi_1 -dont_use sky130_fd_sc_hd__a22o_* \
    -dont_use sky130_fd_sc_hd__a221o_* @model @final_select %d @warm_cone %d
abc -liberty $slow_lib {*}$dont_use_args -D 1 @warm_cone
abc -liberty $slow_lib {*}$dont_use_args @final_select

# Map the other units with the base script
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel
abc -liberty $slow_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps \
    -script $::env(FLOW_HOME)/scripts/abc_area.script @model %n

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
