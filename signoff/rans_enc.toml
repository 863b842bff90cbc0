include = ["signoff/rans_enc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/rans_enc.v"
odb = "build/route/rans_enc.odb"
gds = "build/final/rans_enc.gds"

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
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "The SRAM Liberty's 40 ps slew limit on the address and mask pins is met by no cell at the slow corner; the pins are held to the SDC's design limit and driven by repair's buffers placed at the pins."
