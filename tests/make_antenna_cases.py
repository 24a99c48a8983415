#!/usr/bin/env python3
"""Writes the layouts of tests/cases/antenna for scripts/strict_antenna.py."""

import os

import klayout.db as db

OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "antenna")

# Layers of the kit's layer map (GDS layer, datatype)
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


# One n-channel gate of 0.13 x 0.50 um under a Metal1 plate of 60 um2 (a ratio
# of about 920). diode_m2 joins its junction only through Metal2, which the
# kit's deck passes and the strict copy flags on Metal1.
def write(name, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # The transistor: source and drain either side of a 0.13 um gate
    box(top, layout, ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(top, layout, GATPOLY, 0.435, -0.18, 0.565, 1.6)
    # Poly contact and the Metal1 plate
    box(top, layout, GATPOLY, 0.34, 1.2, 0.66, 1.6)
    box(top, layout, CONT, 0.42, 1.32, 0.58, 1.48)
    box(top, layout, METAL1, 0.30, 1.20, 60.30, 2.20)
    if diode:
        # An n+ junction of 1 um2 at the far end of the plate
        box(top, layout, ACTIV, 70.0, 1.0, 71.0, 2.0)
        box(top, layout, CONT, 70.42, 1.42, 70.58, 1.58)
        box(top, layout, METAL1, 70.30, 1.30, 70.70, 1.70)
        if diode == "m1":
            box(top, layout, METAL1, 60.0, 1.30, 70.70, 1.70)
        else:
            box(top, layout, VIA1, 59.9, 1.4, 60.09, 1.59)
            box(top, layout, VIA1, 70.41, 1.41, 70.6, 1.6)
            box(top, layout, METAL2, 59.8, 1.3, 70.7, 1.7)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(os.path.join(OUT, name), options)


if __name__ == "__main__":
    os.makedirs(OUT, exist_ok=True)
    write("no_diode.gds", None)
    write("diode_m1.gds", "m1")
    write("diode_m2.gds", "m2")
