#!/usr/bin/env python3
"""Antenna layouts for scripts/antenna_gds.py: a diode joined too high and one joined on Metal1."""

import argparse
import os

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def cut(cell, layout, layer, x, y, size=0.19):
    box(cell, layout, layer, x, y, x + size, y + size)


# A 1 um2 gate with 240 um2 of Metal2, and a 1 um2 diode 10 um away, joined to the gate through Metal4.
# In the good layout a Metal1 strip also joins the diode to the gate's contact.
def draw(bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    # Gate and its contact on field poly
    box(top, layout, ACTIV, 0, 0, 2, 2)
    box(top, layout, GATPOLY, 0.75, -1, 1.25, 3)
    cut(top, layout, CONT, 0.92, 2.42, 0.16)
    box(top, layout, METAL1, 0.5, 2.2, 1.5, 2.8)
    cut(top, layout, VIA1, 0.9, 2.4)

    # Long Metal2 wire, up to a Metal4 strip at x = 10
    box(top, layout, METAL2, 0.5, 2.2, 400.5, 2.8)
    cut(top, layout, VIA2, 10.4, 2.4)
    box(top, layout, METAL3, 10.2, 2.2, 10.8, 2.8)
    cut(top, layout, VIA3, 10.4, 2.4)
    box(top, layout, METAL4, 10.2, 2.2, 10.8, 10.8)

    # Diode and its stack up to the Metal4 strip
    box(top, layout, ACTIV, 10, 10, 11, 11)
    cut(top, layout, CONT, 10.42, 10.42, 0.16)
    box(top, layout, METAL1, 10.2, 10.2, 10.8, 10.8)
    cut(top, layout, VIA1, 10.4, 10.4)
    box(top, layout, METAL2, 10.2, 10.2, 10.8, 10.8)
    cut(top, layout, VIA2, 10.4, 10.4)
    box(top, layout, METAL3, 10.2, 10.2, 10.8, 10.8)
    cut(top, layout, VIA3, 10.4, 10.4)

    if not bad:
        box(top, layout, METAL1, 0.5, 3.2, 10.8, 3.6)
        box(top, layout, METAL1, 0.5, 2.2, 0.9, 3.6)
        box(top, layout, METAL1, 10.4, 3.2, 10.8, 10.8)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, bad in (("antenna_bad", True), ("antenna_good", False)):
        draw(bad).write(os.path.join(args.out, f"{name}.gds"))


if __name__ == "__main__":
    main()
