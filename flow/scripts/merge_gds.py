#!/usr/bin/env python3
# ==========================================================================
# merge_gds.py
# Stream the routed DEF and merge the kit's cell layouts
# ==========================================================================

import os
import sys

import klayout.db as db

# --------------------------------------------------------------------------
# Arguments and technology
# --------------------------------------------------------------------------
def_file, gds_file, *cell_layouts = sys.argv[1:]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]

technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

# The technology's LEF paths count from the DEF's folder, and a missing
# LEF only warns and drops the vias, so every LEF is named in full here.
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.environ["TECH_LEF"],
    os.environ["CELL_LEF"],
    *os.environ["MACRO_LEF"].split(),
]

# --------------------------------------------------------------------------
# Routed block with empty cell views
# --------------------------------------------------------------------------
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# --------------------------------------------------------------------------
# Kit layouts of the cells and macros
# --------------------------------------------------------------------------
for path in cell_layouts:
    print(f"merging {path}")
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

# Only the kit's own filler cells inside the SRAMs may be empty.
empty = []
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT_16x2_"):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")

merged.write(gds_file)
print(f"wrote {gds_file}: {merged.cells()} cells")
