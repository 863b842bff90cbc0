# rans_enc: the specification's limits
kind = "block"
kit = "sky130hd"

# Planned size: twice the estimate of about 34,000 cells
cells = 68000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0

# Core clock: 75 MHz in function, 20 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Register ring clock: 20 MHz, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Any other clock, such as a virtual one
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# Symbol stream, west
[[timing.port]]
name = "s_sym_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# Record stream to the DMA, east
[[timing.port]]
name = "m_rec_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Record return from the DMA, east
[[timing.port]]
name = "s_ret_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Coded words to the DMA, east
[[timing.port]]
name = "m_code_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# Register ring, north
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Every other port, and every port in scan shift: 40% of its clock's period
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained rate on the mixed workload
[[goal]]
figure = "bench_symbols_per_lane_cycle"
min = 0.7

# Outline at RTL freeze: 198,940 um2 of cells at 48% starting utilization need 414,458 um2 of rows; with the
# ten macros and their keep-outs (3,333,516 um2), 1.4:1 and the 30 um supply margin the die is about 4.0 mm2.
# The bound adds a tenth of that for routing channels where the streams and the reverse buffers' write ports
# meet at the east edge.
[[goal]]
figure = "die_area_um2"
max = 4400000
