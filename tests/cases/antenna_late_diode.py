#!/usr/bin/env python3
"""Writes a small GDS for the strict antenna check: one gate whose Metal1 plate (60 um2 over a
0.13 um2 gate, a ratio of about 460) reaches a diode.

    antenna_late_diode.py OUT.gds late    the diode joined through Metal2 only: the strict check fails
    antenna_late_diode.py OUT.gds early   the diode joined on Metal1: the strict check passes

The kit's own deck passes both, since the net has a diode.
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}


def main():
    path, join = sys.argv[1], sys.argv[2]
    if join not in ("late", "early"):
        sys.exit("join must be late or early")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))

    # The gate, its poly pad and contact, and the Metal1 plate.
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.935, -0.3, 1.065, 2.3)
    box("GatPoly", 0.8, 2.3, 1.2, 2.8)
    box("Cont", 0.92, 2.47, 1.08, 2.63)
    box("Metal1", 0.5, 2.2, 60.5, 3.2)
    # The diode: n-type active with a contact, 70 um away.
    box("Activ", 69.5, 0.0, 70.7, 1.0)
    box("Cont", 70.02, 0.42, 70.18, 0.58)
    box("Metal1", 69.8, 0.2, 70.4, 2.9)
    if join == "late":
        box("Via1", 60.0, 2.5, 60.19, 2.69)
        box("Via1", 70.0, 2.5, 70.19, 2.69)
        box("Metal2", 59.8, 2.3, 70.39, 2.89)
    else:
        box("Metal1", 60.0, 2.3, 70.4, 2.9)
    layout.write(path)


if __name__ == "__main__":
    main()
