# ECO revision
name = "rans_enc-$revision"
design = "$eco_build/tree/design.json"

[files]
synth = "$eco_build/synth/rans_enc.v"
odb = "$eco_build/rans_enc.odb"
gds = "$eco_build/rans_enc.gds"

# The ECO starts from the base revision's routed database (-D base_build=BUILD for another build folder).
[vars]
base_build = "build"

# Cells are added and removed by the ECO, so the netlist, logic, placement and base layers differ by design.
[frozen]
start = "$base_build/route/rans_enc.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "Revision 2 changes the update logic of the context model and the revision register, and keeps the floorplan, pins and clock tree of the base."

# Cells added and moved by the ECO, with the resized and removed cells reported beside them
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"

[[goal]]
figure = "eco_cells_removed"
value = "cells_removed"
