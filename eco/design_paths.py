#!/usr/bin/env python3
# ECO tree design file
import json
import sys

tree = sys.argv[1].rstrip("/")
path = f"{tree}/design.json"
with open(path) as handle:
    design = json.load(handle)

# Point the sources and the bench at the tree's copies
# Sign-off and the flow read these paths from the repository root, so each one gets the tree's folder in front.
moved = 0
for table in (design, design["bench"]):
    for key in ("files", "inc", "data"):
        if table.get(key):
            table[key] = [f"{tree}/{entry}" for entry in table[key]]
            moved += len(table[key])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco-tree: {path} names {moved} files and folders under {tree}")
