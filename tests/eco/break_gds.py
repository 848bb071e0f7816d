# ==========================================================================
# break_gds.py
# Copy of a GDS with one base-layer shape added
# ==========================================================================

import sys

import klayout.db as db

if len(sys.argv) != 3:
    print("FAIL usage: break_gds.py GDS BROKEN_GDS")
    sys.exit(1)

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# A 2 um square of Activ (1/0) at the die's centre, as a change of the
# front end would leave it
box = top.bbox()
centre = box.center()
half = int(1.0 / layout.dbu)
top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(sys.argv[2])
print(f"Activ square added at {centre.x * layout.dbu:.2f} {centre.y * layout.dbu:.2f} um")
