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
# The keep-outs fill the 80 um gaps between macros in a row, which serve as routing channels to the
# SRAMs' side pins, so the rows go to the channels between the macro rows where the logic lies.
# Each keep-out is wider than the pins need and holds no rows, so that every channel keeps a band of routing
# tracks free of cell pins. With 20 um above and below the macros, global routing of the fenced placement
# still needed 106% of met2 and 93% of met1, and the overflow sat at the lanes and the channel mouths.
set keepout_x 40.0
set keepout_y 35.0
set macro_gap 80.0
set edge_channels {north 35.0 south 35.0 west 40.0 east 40.0}
# Channels between the macro rows, from macro edge to macro edge
# Each channel keeps a band of rows in its middle and routing bands along the macros' read ports.
set channel_heights {upper 150.0 lower 150.0}
# Core width beyond the widest macro row, with its keep-out
# The east column carries the 173 stream pins, both reverse buffers' write ports and the lanes' coded words
# from north to south. At 62 um it overflowed global routing in every placement up to 26, so it is widened
# here and holds only the rows of the units beside the pins.
set east_gap 170.0
set mouth_depth 15.0
# Pin rows and pin cells
# An SRAM input's gate tolerates about 110 um of met3 or met4 when its driver's diffusion is on the wire, and
# about 15 um on a met3 stub that reaches the driver only through met4, so each input gets a cell of its
# own within pin_reach of a met3 pin or pin_reach_met4 of a met4 pin. The rows stand pin_row_gap from the
# macro, outside the grid's own pin-side halo, and run pin_row_margin past the first and last pin of a run.
set pin_reach 30.0
set pin_reach_met4 60.0
set pin_tie_reach 12.0
set pin_row_gap 5.0
set pin_row_margin 8.0
set pin_band_rows 2
set pin_column_width 6.44
set pin_grid_halo 2.0
# The pin buffer is a buf_8, whose 0.74 um2 input gate keeps the wire from the channels within the ratio with
# one diode: on trial s9b's global route 77 buf_4 inputs (0.25 um2) were over it, the worst at 5,986 against
# 3,308, and the pin rows have no free site for more diodes.
set pin_buffer sky130_fd_sc_hd__buf_8
set pin_diode sky130_fd_sc_hd__diode_2
# Stream ports, and the pin step's option to fix one register of each within port_reach of its pin
# The option is off: on trials s9a and vB the fixed registers drew the stream units and the lanes' ends to the
# die edges, made the clock tree 0.3 to 0.45 ns later and doubled the overflow at the west end.
set stream_ports {s_sym_* m_rec_* s_ret_* m_code_*}
set fix_port_registers 0
set port_reach 100.0
# Limits that the floorplan check holds the placed design to
set pin_check_reach 40.0
set pin_check_reach_met4 80.0
set tie_check_reach 15.0
set port_check_reach 100.0
# Fences, bands and east-gap rows
# The lanes are not fenced: each lane's pins lie on both sides of its channel (its reverse buffer's read port
# and one port of every slice), so global placement keeps it there, and fences stalled global placement in
# placements 13 to 28. The bands of the two channels share the rows equally. Each east gap keeps rows at the
# east edge for the units beside its pins.
set lane_channels {}
# Width of the upper channel's west end that keeps rows over the channel's full height, for the symbol
# input's port registers and entries; none, since it served only the fixed port registers (trial vB)
set symbol_pocket_width 0.0
set band_units {}
set pocket_units {}
set gap_units {
    top {*u_registers/* *u_ring_node/*}
    middle {*u_word_merger/* *u_return_unpacker/*}
    bottom {*u_record_packer/*}
}

# Macro rows, north to south, west to east (MX is DEF's FS, R180 is DEF's S, MY is DEF's FN)
# The slices stand in the middle row between the two lanes: port 1 faces the upper channel, where lane 1
# reads it, and port 0 the lower channel, where lane 0 reads it. Each lane's reverse buffer stands at the east
# end of the row across the channel, read port facing the lane and the write port's side pins facing the east
# edge, where the return unpacker writes them. The banks stand in two columns at the west, read ports facing
# the channels, so the model lies between their four read ports.
set east_packed_rows {}
set macro_rows {
    top {
        {*u_model*u_bank0*  MX}
        {*u_model*u_bank1*  MX}
        {*u_lane1*u_reverse_buffer* R180}
    }
    middle {
        {*u_reciprocal*u_slice0* R0}
        {*u_reciprocal*u_slice1* R0}
        {*u_reciprocal*u_slice2* R0}
        {*u_reciprocal*u_slice3* R0}
    }
    bottom {
        {*u_model*u_bank2*  R0}
        {*u_model*u_bank3*  R0}
        {*u_lane0*u_reverse_buffer* MY}
    }
}

# Pin sides
set pin_sides {
    west  {s_sym_*}
    east  {m_rec_* s_ret_* m_code_*}
    north {ring_*}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
# Symbol pins on the west edge facing the upper channel, or the span of a macro row
set symbol_pin_span upper
set symbol_pin_margin 25.0
# Stream pins on the east edge by the macro row whose east gap serves them
set east_pins {middle {s_ret_* m_code_*} bottom {m_rec_*}}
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
# Length of a routed clock wire over its placement estimate
set clock_wire_detour 1.3
# Farthest that a spoke stands from the root, in um, towards its leaves
set clock_spoke_spread 60.0
# Share of each layer's tracks that global routing leaves free
# The global placer reads these too and inflates cells by them, so they are applied from global routing on.
# They keep most of met1 and met2 for the cells' pins: with 0.45 and 0.35, placement 32's detailed route was
# left with 8,992 met1 shorts after three iterations, while global routing used only 28% of the capacity.
set routing_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
# Layer whose resistance and capacitance stand for every signal wire before global routing
# Global routing of placement 13 gave 1.84 times the wire capacitance that met2 estimated, so repair before
# routing left weak gates on long wires and the first global route lost 4 to 8 ns. With met3 (0.215 against
# 0.136 fF/um), placement 32 lost 0.9 ns at its first global route and came within 0.05 ns of setup after
# repair.
set signal_wire_layer met3

# Bank clock advance, ns before the registers' mean arrival, and how far a bank clock pin may stand from it
# The model banks are clocked early so that their read data, which comes half a cycle after the clock, keeps
# the 0.8 ns reserve on its way into the update registers. The advance is derived in the specification,
# section Clocking. The fast values are the same cells' delays at ff.
set bank_instances u_model/u_bank*
set bank_clock_advance {slow 0.90 fast 0.32}
set bank_clock_tolerance {slow 0.15 fast 0.06}

# Revision-2 reserve on the model's loop, ns of setup beyond the SDC's 0.4 ns at the update registers
set core_setup_uncertainty 0.4
set eco_reserve 0.8
set eco_reserve_cells {u_model/bypass_word* u_model/update_word*}

# Placement
set place_density 0.60
