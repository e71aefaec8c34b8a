#!/usr/bin/env python3
"""TopMetal2 layouts for scripts/tm2_spacing.py: one that breaks TM2.bR and one that keeps it."""

import argparse
import os

import klayout.db as db

TOPMETAL2 = (134, 0)


def strap(cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


# Straps as in a ring and mesh: wide verticals, narrow pairs, a short run and a jog
def draw(bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_mesh")
    layer = layout.layer(*TOPMETAL2)

    # Wide VDD and VSS straps 6 um apart over 300 um
    strap(top, layer, 0, 0, 10, 300)
    strap(top, layer, 16, 0, 26, 300)

    # Narrow lines 3 um apart, where only the plain spacing rule applies
    strap(top, layer, 60, 0, 64, 300)
    strap(top, layer, 67, 0, 71, 300)

    # Wide strap beside a 40 um stub at 3 um
    strap(top, layer, 100, 0, 112, 300)
    strap(top, layer, 115, 100, 119, 140)

    # Ring corner, wide, closed
    strap(top, layer, 150, 0, 160, 200)
    strap(top, layer, 150, 190, 300, 200)

    # The faulty pair: a wide strap 4 um from a narrow one over 120 um
    gap = 4.0 if bad else 5.0
    strap(top, layer, 200, 0, 212, 150)
    strap(top, layer, 212 + gap, 20, 212 + gap + 3, 140)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/own-checks/tm2")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name, bad in (("tm2_bad.gds", True), ("tm2_good.gds", False)):
        path = os.path.join(options.out, name)
        draw(bad).write(path)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
