#!/usr/bin/env python3
"""Layouts for scripts/offgrid.py: one with a shape and a placement off the 5 nm grid, one without."""

import argparse
import os

import klayout.db as db

METAL1 = (8, 0)
METAL1_PIN = (8, 2)


# A block with a kit-named macro whose inside is off the grid, placed twice
def draw(bad):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("grid_top")
    block = layout.create_cell("grid_block")
    macro = layout.create_cell("RM_IHPSG13_1P_64x64_c2_bm_bist")
    metal = layout.layer(*METAL1)
    pin = layout.layer(*METAL1_PIN)

    macro.shapes(pin).insert(db.Box(349911, 33600, 350511, 34200))
    block.shapes(metal).insert(db.Box(0, 0, 1000, 160))
    block.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Trans.R0, 2000, 5000)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.R0, 0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.M0, 0, 1409940)))

    # The faults: a wire end 1 nm off and a third block placed 3 nm off
    if bad:
        top.shapes(metal).insert(db.Box(0, 0, 5001, 160))
        top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Trans.R0, 3, 3000000)))
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/own-checks/grid")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name, bad in (("grid_bad.gds", True), ("grid_good.gds", False)):
        path = os.path.join(options.out, name)
        draw(bad).write(path)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
