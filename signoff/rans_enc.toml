include = ["signoff/rans_enc.limits.toml", "signoff/power_sources.toml", "signoff/$revision.toml"]

# Revision base is the frozen design, revision eco the patched tree that make eco-tree builds
# (signoff run ... -D revision=eco, with -D eco_build=BUILD/eco for another build folder).
[vars]
revision = "base"
eco_build = "build/eco"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow reads run-time copies of the SRAM LEF with an antenna gate area on every input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps every flop for its scan twin after the floorplan and stitches eight chains after placement, so the synthesized netlist has no scan path and scan_out is tied low in the RTL."

# The SRAMs' Liberty limits these pins to 40 ps, which no cell meets at the slow corner.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty's 40 ps slew limit on the address and mask pins is met by no cell at the slow corner; the pins are held to the SDC's design limit and driven by repair's buffers placed at the pins."

# Record bits 31:23 are 0 by the record format, in both records of a beat.
[[allow]]
what = "constant_output"
names = ["m_rec_tdata[23]", "m_rec_tdata[24]", "m_rec_tdata[25]", "m_rec_tdata[26]", "m_rec_tdata[27]", "m_rec_tdata[28]", "m_rec_tdata[29]", "m_rec_tdata[30]", "m_rec_tdata[31]", "m_rec_tdata[55]", "m_rec_tdata[56]", "m_rec_tdata[57]", "m_rec_tdata[58]", "m_rec_tdata[59]", "m_rec_tdata[60]", "m_rec_tdata[61]", "m_rec_tdata[62]", "m_rec_tdata[63]"]
reason = "A record's bits 31:23 are 0 by the record format (interface, Record stream), so bits 31:23 and 63:55 of m_rec_tdata are tied low."

# Byte 0 of a beat always holds a valid symbol.
[[allow]]
what = "unread_input"
names = ["s_sym_tkeep[0]"]
reason = "s_sym_tkeep is a run of ones from bit 0 and a block holds at least one symbol (interface, Symbol stream), so bit 0 is always 1 and the block does not read it."

# Register ring crossing: a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge_reg", "u_registers.ready_reg", "u_ring_node.request_reg"]
reason = "The request, the acknowledge and the core's ready flag cross through the two-flop synchronizer wrappers."

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address[*]_reg", "u_ring_node.request_data[*]_reg", "u_ring_node.request_write_reg"]
reason = "The ring node loads the address, data and direction from the packet before it raises the request and holds them until the synchronized acknowledge returns; the core takes them only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data[*]_reg"]
to = ["u_ring_node.request_data[*]_reg"]
reason = "The core loads the read data in the cycle that raises the acknowledge and holds it until the next request; the ring node captures it only on the synchronized acknowledge."
