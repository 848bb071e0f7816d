# ==========================================================================
# picture.py
# Annotated picture of the final layout
# ==========================================================================
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file = os.environ["PICTURE_GDS"]
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE"]
width    = int(os.environ.get("PICTURE_WIDTH", "1400"))
taps     = [float(x) for x in os.environ["PICTURE_TAPS"].split()]

for path in (gds_file, def_file):
    if not os.path.isfile(path):
        sys.exit(f"missing file: {path}")

# --------------------------------------------------------------------------
# Placement from the DEF
# --------------------------------------------------------------------------
units = None
die = None
components = {}
with open(def_file) as handle:
    section = None
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x), int(y), orient)
if units is None or die is None or not components:
    sys.exit(f"FAIL could not read units, die area or components from {def_file}")

# --------------------------------------------------------------------------
# Layout with the annotation layers on top of the GDS
# --------------------------------------------------------------------------
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = layout.dbu * units

def box(x1, y1, x2, y2):
    return db.Box(int(x1 / scale), int(y1 / scale), int(x2 / scale), int(y2 / scale))

# Labels are drawn as shapes, 40 um high, so that they scale with the picture
def label(text, x, y):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, 40.0)
    top.shapes(layer_text).insert(region.moved(int(x / scale), int(y / scale)))

layer_band  = layout.layer(1000, 0)
layer_macro = layout.layer(1001, 0)
layer_text  = layout.layer(1002, 0)
layer_clock = layout.layer(1003, 0)
layer_tap   = layout.layer(1004, 0)
layer_gate  = layout.layer(1005, 0)

# Macros, named by their rows as in the floorplan
macros = {}
for name, (master, x, y, orient) in components.items():
    cell = layout.cell(master)
    if cell is None or not master.startswith("RM_IHPSG13"):
        continue
    bbox = cell.bbox()
    width_dbu = bbox.width() * scale
    height_dbu = bbox.height() * scale
    macros[name] = (master, x, y, x + width_dbu, y + height_dbu, orient)
queue_a = sorted([m for m in macros.values() if "256x32" in m[0] and m[5] in ("MX", "FS")], key=lambda m: m[1])
queue_b = sorted([m for m in macros.values() if "256x32" in m[0] and m[5] not in ("MX", "FS")], key=lambda m: m[1])
votes   = sorted([m for m in macros.values() if "256x16" in m[0]], key=lambda m: m[1])
if len(queue_a) != 4 or len(queue_b) != 4 or len(votes) != 4:
    sys.exit(f"FAIL macro rows not found: {len(queue_a)}, {len(queue_b)}, {len(votes)}")
labels = [(m, f"Q{k}") for k, m in enumerate(queue_a)] + [(m, f"Q{k + 4}") for k, m in enumerate(queue_b)] \
    + [(m, f"V{k}") for k, m in enumerate(votes)]
for macro, name in labels:
    _, x1, y1, x2, y2, _ = macro
    top.shapes(layer_macro).insert(box(x1, y1, x2, y2))
    label(name, (x1 + x2) / 2 - 30 * units, (y1 + y2) / 2 - 20 * units)

# Unit bands between the macro rows
x_west = die[0]
x_rows = min(m[1] for m in queue_a) - 40 * units
x_east = die[2]
channel = (x_rows, max(m[4] for m in queue_a), x_east, min(m[2] for m in queue_b))
centre  = (x_rows, max(m[4] for m in queue_b), x_east, min(m[2] for m in votes))
west    = (x_west, die[1], x_rows, die[3])
for band, text in ((west, "west"), (channel, "queue channel: links, converters, crossbar, merge"),
                   (centre, "centre band: lanes, vote crossbar, vote pipelines, candidates")):
    top.shapes(layer_band).insert(box(*band))
    label(text, band[0] + 20 * units, (band[1] + band[3]) / 2 - 20 * units)

# Clock trunk from the pin through its buffers to the root gates
trunk = sorted([(x, y) for name, (master, x, y, _) in components.items() if name.startswith("clk_trunk")])
gates = [(x, y) for name, (master, x, y, _) in components.items() if re.match(r"u_gate_\w+\.u_gate$", name)]
if not trunk or not gates:
    sys.exit("FAIL clock trunk or root gates not found in the DEF")
points = [db.Point(int(die[0] / scale), int(trunk[0][1] / scale))] + [db.Point(int(x / scale), int(y / scale)) for x, y in trunk]
top.shapes(layer_clock).insert(db.Path(points, int(6 * units / scale)))
label("clock trunk", trunk[0][0] + 200 * units, trunk[0][1] + 15 * units)
for x, y in gates:
    top.shapes(layer_gate).insert(box(x - 6 * units, y - 6 * units, x + 6 * units, y + 6 * units))
label("root gates", gates[0][0] + 40 * units, gates[0][1] - 10 * units)

# Supply taps on TopMetal2, five a rail on the centreline
centre_y = (die[1] + die[3]) / 2
for x in taps:
    x_dbu = x * units
    top.shapes(layer_tap).insert(box(x_dbu - 12 * units, centre_y - 12 * units, x_dbu + 12 * units, centre_y + 12 * units))
label("supply taps", taps[0] * units + 20 * units, centre_y - 60 * units)

# --------------------------------------------------------------------------
# View
# --------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "1")
view.set_config("text-font", "1")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()

styles = {
    (1000, 0): ("#f3e6c8", "#b08a3e", 0),
    (1001, 0): ("#c9d6e8", "#2c4a73", 0),
    (1003, 0): ("#1f77b4", "#1f77b4", 0),
    (1004, 0): ("#d62728", "#d62728", 0),
    (1005, 0): ("#2ca02c", "#2ca02c", 0),
    (1002, 0): ("#000000", "#000000", 0),
    (67, 0):   ("#cccccc", "#cccccc", 3),
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    key = (node.source_layer, node.source_datatype)
    if key in styles:
        fill, frame, pattern = styles[key]
        node.visible = True
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = pattern
        node.width = 2
    else:
        node.visible = False
    iterator.next()

view.zoom_fit()
bbox = top.bbox()
height = max(1, int(width * bbox.height() / bbox.width()))
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
