# ==========================================================================
# compare_layers.py
# GDS layers that differ between two releases
# ==========================================================================

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("changed")
parser.add_argument("--layers", required=True, help="layer table of the kit (.lyp)")
parser.add_argument("--metal", required=True, help="names of the layers that a metal-only change may alter")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# --------------------------------------------------------------------------
# Layer names
# --------------------------------------------------------------------------
names = {}
with open(arguments.layers) as handle:
    text = handle.read()
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
    layer, datatype = (int(value) for value in source.split("/"))
    names.setdefault((layer, datatype), name)
if not names:
    fail(f"no layer names in {arguments.layers}")

metal = set(arguments.metal.split())
metal_numbers = {layer for (layer, datatype), name in names.items() if name.split(".")[0] in metal}
if len(metal_numbers) != len(metal):
    fail(f"{len(metal)} metal layers named, {len(metal_numbers)} found in {arguments.layers}")


def layer_name(layer, datatype):
    return names.get((layer, datatype), f"unnamed {layer}/{datatype}")


# --------------------------------------------------------------------------
# Layouts
# --------------------------------------------------------------------------
layouts = []
for path in (arguments.start, arguments.changed):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
start, changed = layouts

if abs(start.dbu - changed.dbu) > 1e-9:
    fail(f"database units differ: {start.dbu} and {changed.dbu}")

layer_keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})


def layer_index(layout, key):
    return layout.find_layer(key[0], key[1])


def shapes_differ(cell_a, cell_b, key):
    index_a = layer_index(start, key)
    index_b = layer_index(changed, key)
    region_a = db.Region(cell_a.shapes(index_a)) if index_a is not None else db.Region()
    region_b = db.Region(cell_b.shapes(index_b)) if index_b is not None else db.Region()
    if not (region_a ^ region_b).is_empty():
        return True
    texts_a = sorted(str(text) for text in db.Texts(cell_a.shapes(index_a))) if index_a is not None else []
    texts_b = sorted(str(text) for text in db.Texts(cell_b.shapes(index_b))) if index_b is not None else []
    return texts_a != texts_b


def instances(layout, cell):
    return sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans} {inst.cell_inst.size()}"
                  for inst in cell.each_inst())


def cell_layers(layout, cell):
    return {(info.layer, info.datatype) for info in layout.layer_infos()
            if not cell.bbox_per_layer(layout.find_layer(info)).empty()}


# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
# Each cell is compared by its own shapes, layer by layer, and by the
# cells that it places. A cell that is placed, moved or removed in one
# release alters every layer that it holds.
differing = {}

def note(key, where):
    differing.setdefault(key, set()).add(where)

cells_start = {cell.name: cell for cell in start.each_cell()}
cells_changed = {cell.name: cell for cell in changed.each_cell()}
top_start = start.top_cell().name
top_changed = changed.top_cell().name
if top_start != top_changed:
    fail(f"top cells differ: {top_start} and {top_changed}")

for name in sorted(set(cells_start) | set(cells_changed)):
    cell_a = cells_start.get(name)
    cell_b = cells_changed.get(name)
    if cell_a is None or cell_b is None:
        present = cell_b if cell_a is None else cell_a
        layout = changed if cell_a is None else start
        for key in cell_layers(layout, present):
            note(key, f"cell {name} only in one release")
        continue
    for key in layer_keys:
        if shapes_differ(cell_a, cell_b, key):
            note(key, f"cell {name}")
    placed_a = instances(start, cell_a)
    placed_b = instances(changed, cell_b)
    if placed_a != placed_b:
        for child in set(placed_a) ^ set(placed_b):
            child_name = child.split()[0]
            child_cell = cells_start.get(child_name) or cells_changed.get(child_name)
            layout = start if child_name in cells_start else changed
            for key in cell_layers(layout, child_cell):
                note(key, f"placements of {child_name} in {name}")

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
base = sorted(key for key in differing if key[0] not in metal_numbers)
lines = [f"{'layer':<22} {'number':>7}  kind   where"]
for key in sorted(differing):
    kind = "metal" if key[0] in metal_numbers else "base"
    where = sorted(differing[key])
    lines.append(f"{layer_name(*key):<22} {key[0]:>3}/{key[1]:<3}  {kind:<5}  {where[0]}"
                 + (f" and {len(where) - 1} more" if len(where) > 1 else ""))
masks = sorted({layer_name(*key).split(".")[0] for key in differing})
lines.append(f"Layers compared: {len(layer_keys)}, differing: {len(differing)}, base layers differing: {len(base)}")
lines.append(f"Masks that differ: {', '.join(masks) if masks else 'none'}")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

if base:
    fail(f"{len(base)} base layers differ: {', '.join(layer_name(*key) for key in base)}")
print("PASS only metal layers differ")
