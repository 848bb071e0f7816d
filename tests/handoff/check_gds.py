#!/usr/bin/env python3
# ==========================================================================
# check_gds.py
# Read back the tsf GDS and hold it to the abstract
# ==========================================================================

import os
import re
import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:]
platform = os.environ["PLATFORM_DIR"]
failures = []

# --------------------------------------------------------------------------
# Abstract: macro, outline and TopMetal2 shapes
# --------------------------------------------------------------------------
macro = None
size = None
layer = None
top_metal = []
with open(lef_file) as lef:
    for line in lef:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer == "TopMetal2":
            top_metal.append([float(value) for value in words[1:5]])
if macro is None or size is None:
    sys.exit(f"FAIL {lef_file} holds no macro with a size")

# --------------------------------------------------------------------------
# Layer numbers from the kit's map
# --------------------------------------------------------------------------
numbers = {}
with open(os.path.join(platform, "sg13g2.map")) as layer_map:
    for line in layer_map:
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(","):
            numbers[words[0]] = (int(words[2]), int(words[3]))
        if len(words) == 4 and words[0] == "DIEAREA":
            numbers["outline"] = (int(words[2]), int(words[3]))

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if [cell.name for cell in tops] != [macro]:
    sys.exit(f"FAIL top cells {[cell.name for cell in tops]}, the abstract's macro {macro}")
top = tops[0]

outline = db.DBox(0, 0, *size)
boundary = layout.find_layer(*numbers["outline"])
if boundary is None:
    failures.append("no outline layer in the GDS")
elif top.dbbox_per_layer(boundary) != outline:
    failures.append(f"outline {top.dbbox_per_layer(boundary)}, the abstract {outline}")
if not outline.contains(top.dbbox().p1) or not outline.contains(top.dbbox().p2):
    failures.append(f"layout {top.dbbox()} reaches beyond the outline {outline}")

# Every TopMetal2 shape of the layout must lie under a pin or an
# obstruction of the abstract.
index = layout.find_layer(*numbers["TopMetal2"])
drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
covered = db.Region()
for low, bottom, high, upper in top_metal:
    covered.insert(db.DBox(low, bottom, high, upper).to_itype(layout.dbu))
uncovered = drawn - covered
if drawn.is_empty():
    failures.append("no TopMetal2 in the GDS")
if not uncovered.is_empty():
    failures.append(f"{uncovered.count()} TopMetal2 shapes outside the abstract, first at {uncovered.bbox().to_dtype(layout.dbu)}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"GDS {gds_file}: top cell {macro}, outline {outline.width():.2f} x {outline.height():.2f} um, "
      f"{drawn.count()} TopMetal2 shapes under the abstract's {len(top_metal)}")
print(f"PASS gds {gds_file}")
