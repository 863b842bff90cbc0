# GDS stream of the final layout
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed DEF to GDS with the cells' layouts merged")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, read in place")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--cell-gds", nargs="+", required=True)
parser.add_argument("--macro-gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"stream: FAIL {message}")
    sys.exit(1)


for path in [args.def_file, args.lyt] + args.lef + args.cell_gds + args.macro_gds:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Take the layer map from the platform's technology
# The technology names its LEF files relative to the DEF's folder, and a DEF read without the technology LEF
# loses every via that the LEF defines with only a warning, so the LEF files are given by full path here.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# Read the DEF
print(f"stream: reading {args.def_file}")
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"the DEF has no cell {args.top}")

# Find the vias that the DEF's wires use
via_names = set()
section = None
with open(args.def_file) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            for name in re.findall(r"\)\s+([A-Za-z_][^\s()]*)", line):
                if name not in ("RECT", "MASK", "NEW", "DO", "VIRTUAL"):
                    via_names.add(name)
print(f"stream: the DEF's wires use {len(via_names)} vias")

# Check that every via of the wires became a cell with shapes
via_cells = {cell.name: cell for cell in layout.each_cell() if cell.name.startswith("VIA_")}
lost = sorted(name for name in via_names if f"VIA_{name}" not in via_cells or via_cells[f"VIA_{name}"].is_empty())
if lost:
    fail(f"{len(lost)} vias of the DEF have no geometry, for example {', '.join(lost[:5])}")

# Empty the cells that the LEF drew, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the standard cells' and the macros' layouts
# The SRAMs' GDS files share subcells by name, which are the same in each file, so a later file overwrites
# them in place of adding its shapes to the earlier copy.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.cell_gds + args.macro_gds:
    print(f"stream: merging {path}")
    layout.read(path, options)

# Keep only the design's own hierarchy
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(layout.cell(args.top))

# Check that no referenced cell is empty
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout, for example {', '.join(empty[:5])}")
masters = {final.cell(instance.cell_index).name for instance in final_top.each_inst()} - set(via_cells)
print(f"stream: {final.cells()} cells, {len(masters)} cell masters placed in {args.top}, none empty")

# Count the via cuts in the top's own wiring
cut_layers = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
placements = {}
for instance in final_top.each_inst():
    if final.cell(instance.cell_index).name.startswith("VIA_"):
        placements[instance.cell_index] = placements.get(instance.cell_index, 0) + instance.cell_inst.size()
cuts = {}
for name, (number, datatype) in cut_layers.items():
    index = final.find_layer(number, datatype)
    if index is None:
        cuts[name] = 0
        continue
    cuts[name] = final_top.shapes(index).size()
    for cell_index, count in placements.items():
        cuts[name] += count * sum(1 for _ in final.cell(cell_index).begin_shapes_rec(index))
print("stream: via cuts in the wiring " + ", ".join(f"{name} {count}" for name, count in cuts.items()))
if not sum(cuts.values()):
    fail("the wiring has no via cuts")

# Write the GDS
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
final.write(args.out)
print(f"stream: wrote {args.out}")
