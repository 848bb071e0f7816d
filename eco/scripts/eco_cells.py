#!/usr/bin/env python3
# ==========================================================================
# eco_cells.py
# Cells that the ECO added and removed, from two DEFs
# ==========================================================================
"""Usage: eco_cells.py START.def ECO.def ADDED.txt

Writes the added instances, one a line with their master, and prints the
counts by master of the added and the removed ones. Fill cells are left
out, since the ECO puts them back anew."""

import collections
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not FILL.match(match.group(2)):
                    cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"FAIL no components read from {path}")
    return cells


start = components(sys.argv[1])
final = components(sys.argv[2])
added = sorted(set(final) - set(start))
removed = sorted(set(start) - set(final))
with open(sys.argv[3], "w") as handle:
    for name in added:
        handle.write(f"{name} {final[name]}\n")
for label, names, cells in (("added", added, final), ("removed", removed, start)):
    counts = collections.Counter(cells[name] for name in names)
    print(f"{label} {len(names)}: " + ", ".join(f"{master} {count}" for master, count in sorted(counts.items())))
