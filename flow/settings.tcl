# Flow settings

# Design and build
set top rans_enc
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Platform views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
# The flow reads copies of the SRAM LEF with an antenna gate area on each input pin, which the kit's LEF lacks.
set sram_lefs [lmap master $sram_masters {string cat $build/lef/$master.lef}]

# The flow reads copies of the SRAM Liberty without the 40 ps pin slew limit, which no cell meets at the slow
# corner and which would stop repair; the SDC's design limit holds those pins instead.
set sram_libs [lmap master $sram_masters {string cat $build/lib/$master.lib}]

# Cells kept out of synthesis and repair
# Enable flops are left out because their scan twin costs 0.39 ns a path, against 0.18 ns for a mux and a
# plain scan flop.
set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__sedfxtp_* sky130_fd_sc_hd__sedfxbp_*
}

# Synthesis
set clock_period_ps 13333

# Floorplan
set site unithd
set row_height 2.72
set site_width 0.46
# The margin between die and core holds no rows and gives the wires to the SRAMs' outer pins room to run
# along the block edge.
set core_margin {30.36 29.92}
set utilization 0.48
set aspect_ratio 1.4
# The keep-outs fill the 80 um gaps between macros in a row, which serve as routing channels to the
# SRAMs' side pins, so the rows go to the channels between the macro rows where the logic lies.
# Each keep-out is wider than the pins need and holds no rows, so that every channel keeps a band of routing
# tracks free of cell pins. With 20 um above and below the macros, global routing of the fenced placement
# still needed 106% of met2 and 93% of met1, and the overflow sat at the lanes and the channel mouths.
set keepout_x 40.0
set keepout_y 35.0
set macro_gap 80.0
set edge_channels {north 35.0 south 35.0 west 40.0 east 40.0}
set minimum_channels {upper 120.0 lower 95.0}
set minimum_east_gap 80.0
# Height beyond the minimum channels, upper channel's share
# At 0.85 the lower channel held too few rows for the record path and the lanes, and repair strung
# minimum-size gates along the upper channel (placed WNS -4.2 ns). With lane 1 fenced east of the slices, the
# lower channel holds the register bank, the word merger and the stream ends, which need about as many rows
# as the model and lane 0 leave over in the upper channel.
set upper_channel_share 0.55
set mouth_depth 15.0
# Starting utilization inside the lane fences and of the record path's rows at the east edge
# At 0.44 lane 0's fence covered the read ports of banks 1 and 3 and pushed the model west of them.
set lane_utilization 0.60

# Macro rows, north to south, west to east (MX is DEF's FS, R180 is DEF's S)
# The reverse buffers are turned half round, so that their read ports still face the lanes' channels while
# the write port's side pins (address, select and write enable) face the east edge, where the return
# unpacker writes them, and the read address pins face the gap west of each buffer, inside the lane's span.
set macro_rows {
    top {
        {*u_model*u_bank0*  MX}
        {*u_model*u_bank1*  MX}
        {*u_lane0*u_reverse_buffer* R180}
    }
    middle {
        {*u_model*u_bank2*  R0}
        {*u_model*u_bank3*  R0}
        {*u_lane1*u_reverse_buffer* R180}
    }
    bottom {
        {*u_reciprocal*u_slice0* R0}
        {*u_reciprocal*u_slice1* R0}
        {*u_reciprocal*u_slice2* R0}
        {*u_reciprocal*u_slice3* R0}
    }
}

# Pin sides
set pin_sides {
    west  {s_sym_*}
    east  {m_rec_* s_ret_* m_code_*}
    north {ring_*}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set horizontal_pin_layer met3
set vertical_pin_layer met2

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2
set power_pin_length 4.0

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
set clock_wire_layers {met3 met4}

# Bank clock advance, ns before the registers' mean arrival
# The model banks are clocked early so that their read data, which comes half a cycle after the clock, keeps
# the 0.8 ns reserve on its way into the update registers. The fast value is the same cells' delay at ff.
set bank_instances u_model/u_bank*
set bank_clock_advance {slow 0.60 fast 0.25}

# Placement
set place_density 0.60
