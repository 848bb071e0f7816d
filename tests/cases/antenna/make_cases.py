#!/usr/bin/env python3
# ==========================================================================
# make_cases.py
# Small layouts for the strict antenna check: one gate on a large Metal4
# plate with no diode, with a diode that only Metal5 joins, and with a
# diode on Metal1
# ==========================================================================
# Usage: make_cases.py OUTDIR
# Writes OUTDIR/bare.gds, OUTDIR/late.gds and OUTDIR/guarded.gds, each
# with the top cell "antenna_case". The gate is 0.2 um2 of GatPoly over
# Activ; its net climbs from a contact on the poly through Metal1 to
# Metal4, where a 10 x 10 um plate gives a cumulative ratio of 500 against
# the rule's 200. bare has no diode, late has an n+ diode that joins the
# net only through Metal5, so that the gate is unprotected while Metal4 is
# etched, and guarded has the diode on the gate's Metal1. The strict check
# must fail bare and late and pass guarded.
# Layer numbers are the kit's drawing layers that its antenna deck reads.
import os
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4, METAL5 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0))


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, layers):
    """A column of small pads and cuts at (x, y) through the given layers."""
    for layer in layers:
        if layer in (CONT, VIA1, VIA2, VIA3, VIA4):
            box(cell, layout, layer, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
        else:
            box(cell, layout, layer, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate(cell, layout):
    # Transistor: Activ 2 x 1 um crossed by 0.2 um of GatPoly
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.9, -0.5, 1.1, 3.0)
    # The poly's contact and the net up to a Metal4 plate
    box(cell, layout, GATPOLY, 0.7, 2.4, 1.3, 3.0)
    stack(cell, layout, 1.0, 2.7, [CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3])
    box(cell, layout, METAL4, 0.0, 2.5, 10.0, 12.5)


def diode(cell, layout, x, y):
    # n+ Activ outside any GatPoly, contacted to Metal1
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    stack(cell, layout, x, y, [CONT, METAL1])


def write(path, kind):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    gate(cell, layout)
    if kind == "late":
        diode(cell, layout, 20.0, 0.0)
        # The diode climbs to Metal5 on its own; Metal5 joins it to the plate.
        stack(cell, layout, 20.0, 0.0, [VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4])
        box(cell, layout, METAL5, 5.0, -0.3, 20.3, 0.3)
        box(cell, layout, METAL5, 4.7, -0.3, 5.3, 5.3)
        stack(cell, layout, 5.0, 5.0, [VIA4])
    elif kind == "guarded":
        diode(cell, layout, 4.0, 0.5)
        # Metal1 from the poly's contact to the diode's
        box(cell, layout, METAL1, 0.8, 2.5, 4.2, 2.9)
        box(cell, layout, METAL1, 3.8, 0.3, 4.2, 2.9)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTDIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for kind in ("bare", "late", "guarded"):
        write(os.path.join(out, f"{kind}.gds"), kind)


if __name__ == "__main__":
    main()
