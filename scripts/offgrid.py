#!/usr/bin/env python3
"""Drawing grid of a GDS outside the kit's SRAM macros (the kit's rule 3.1, 5 nm)."""

# The kit's own SRAM layouts have Metal1 pin shapes off the grid, which the kit's deck reports once the
# SRAMs sit inside a block of ours. Their insides are left out here, their placements are not. A cell's
# shapes are checked in its own coordinates and every placement for an on-grid offset and a plain rotation,
# which together put every flattened shape on the grid.
# Seen to fail on grid_bad.gds from tests/cases/grid_layouts.py and to pass on its grid_good.gds.

import argparse
import json
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL offgrid: the klayout module is missing, run with $PYTHON_EXE")
    sys.exit(1)

RULES = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
SRAM_GDS = "ihp-sg13g2/libs.ref/sg13g2_sram/gds"


def fail(message):
    print(f"FAIL offgrid: {message}")
    sys.exit(1)


def grid_of(pdk_root):
    path = os.path.join(pdk_root, RULES)
    try:
        values = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the DRC values {path}: {error}")
    try:
        return float(values.get("drc_rules", values)["grid"])
    except (KeyError, TypeError, ValueError):
        fail(f"no grid in {path}")


def off_points(shape, step):
    if shape.is_box():
        box = shape.box
        points = [box.p1, box.p2]
    elif shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points += list(polygon.each_point_hole(hole))
    else:
        return []
    return [point for point in points if point.x % step or point.y % step]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one in the file")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--shown", type=int, default=20, help="faults printed one by one")
    options = parser.parse_args()

    if not options.pdk_root:
        fail("PDK_ROOT is not set")
    grid = grid_of(options.pdk_root)
    if not os.path.isfile(options.gds):
        fail(f"missing GDS {options.gds}")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"cannot read {options.gds}: {error}")
    step = round(grid / layout.dbu)
    if step < 1 or abs(step * layout.dbu - grid) > 1e-9:
        fail(f"database unit {layout.dbu} um does not divide the grid of {grid} um")

    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"no cell {options.top} in {options.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {options.gds}, name one with --top")
        top = tops[0]

    # Kit SRAMs among the cells, with every cell inside them
    folder = os.path.join(options.pdk_root, SRAM_GDS)
    try:
        kit_names = {name[:-4] for name in os.listdir(folder) if name.endswith(".gds")}
    except OSError as error:
        fail(f"cannot list the kit's SRAM layouts in {folder}: {error}")
    if not kit_names:
        fail(f"no SRAM layouts in {folder}")
    used = [top.cell_index()] + list(top.called_cells())
    macros = sorted(layout.cell(index).name for index in used if layout.cell(index).name in kit_names)
    inside = set()
    for name in macros:
        inside.add(layout.cell(name).cell_index())
        inside.update(layout.cell(name).called_cells())

    faults = []
    shapes = 0
    placements = 0
    for index in used:
        if index in inside:
            continue
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            for shape in cell.shapes(layer).each():
                if shape.is_text():
                    continue
                shapes += 1
                for point in off_points(shape, step):
                    faults.append(f"{cell.name} {info.layer}/{info.datatype} shape at "
                                  f"({point.x * layout.dbu:.4f}, {point.y * layout.dbu:.4f})")
        for instance in cell.each_inst():
            placements += 1
            trans = instance.cplx_trans
            child = layout.cell(instance.cell_index).name
            offsets = [trans.disp]
            if instance.is_regular_array():
                offsets += [instance.a, instance.b]
            plain = trans.mag == 1.0 and trans.is_ortho()
            if not plain or any(round(v.x) % step or round(v.y) % step
                                or v.x != round(v.x) or v.y != round(v.y) for v in offsets):
                faults.append(f"{cell.name} places {child} at ({trans.disp.x * layout.dbu:.4f}, "
                              f"{trans.disp.y * layout.dbu:.4f}), {trans}")

    for number, fault in enumerate(faults[:options.shown], 1):
        print(f"FAIL offgrid {number}: {fault}")
    if len(faults) > options.shown:
        print(f"offgrid: {len(faults) - options.shown} more not shown")
    print(f"offgrid: {top.name}, {len(used) - len(inside)} cells, {shapes} shapes and {placements} placements on a "
          f"{grid * 1000:g} nm grid; kit SRAMs left out: {', '.join(macros) or 'none'}")
    if not shapes:
        fail(f"no shapes under {top.name}")
    if faults:
        print(f"FAIL offgrid: {len(faults)} points off the grid in {options.gds}")
        sys.exit(1)
    print(f"PASS offgrid: {options.gds}")


if __name__ == "__main__":
    main()
