# Functional mode

# Core clock
create_clock -name core_clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Scan controls
# Hold scan_en low so that the scan multiplexers pass functional data, the SRAMs stay selectable and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that every register resets through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] electrical.tcl]

# Clock edges at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Symbol stream, west
set_input_delay {*}$core_edge -max 5.3 [get_ports -filter "direction == input" s_sym_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == input" s_sym_*]
set_output_delay {*}$core_edge -max 5.3 [get_ports s_sym_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_sym_tready]

# Records out, east
set_input_delay {*}$core_edge -max 6.0 [get_ports m_rec_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_rec_tready]
set_output_delay {*}$core_edge -max 6.0 [get_ports -filter "direction == output" m_rec_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == output" m_rec_*]

# Record return, east
set_input_delay {*}$core_edge -max 6.7 [get_ports -filter "direction == input" s_ret_*]
set_input_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == input" s_ret_*]
set_output_delay {*}$core_edge -max 6.7 [get_ports s_ret_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_ret_tready]

# Coded words out, east
set_input_delay {*}$core_edge -max 6.7 [get_ports m_code_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_code_tready]
set_output_delay {*}$core_edge -max 6.7 [get_ports -filter "direction == output" m_code_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports -filter "direction == output" m_code_*]

# Register ring, north
set_input_delay {*}$ring_edge -max 20.0 [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out_*]

# Core reset and test, south
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 5.333 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 5.333 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ring scan chain, south
set_input_delay {*}$ring_edge -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# Register ring crossing
# The crossing is a four-phase handshake whose address, data and snapshot registers hold still for two receiving
# cycles before the synchronized request or acknowledge samples them, so one core period bounds every path.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The two clocks are asynchronous, so no hold relation exists from the core to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The same handshake bounds the paths from the ring to the core by one core period.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so no hold relation exists from the ring to the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
