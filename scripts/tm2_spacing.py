#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines on a long parallel run (the kit's rule TM2.bR) in a GDS."""

# Seen to fail on tm2_bad.gds from tests/cases/tm2_layouts.py (one place, 4 um over 120 um) and to pass on
# its tm2_good.gds.

import argparse
import json
import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL tm2_spacing: the klayout module is missing, run with $PYTHON_EXE")
    sys.exit(1)

KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


# Drawn TopMetal2 from the kit's layer map, the row that carries nets and special nets
def topmetal2_layer(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the layer map {path}: {error}")
    for line in lines:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2" and "SPNET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"no drawn TopMetal2 layer in {path}")


# Space, width and run of the rule from the kit's DRC values
def rule_values(path):
    try:
        values = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the DRC values {path}: {error}")
    rules = values.get("drc_rules", values)
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (KeyError, TypeError, ValueError):
        fail(f"TM2_bR, TM2_bR_w or TM2_bR_cr missing in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, by default the only one in the file")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--shown", type=int, default=50, help="violations printed one by one")
    options = parser.parse_args()

    if not options.pdk_root:
        fail("PDK_ROOT is not set")
    tech = os.path.join(options.pdk_root, KLAYOUT_TECH)
    layer, datatype = topmetal2_layer(os.path.join(tech, "sg13g2.map"))
    space, width, run = rule_values(os.path.join(tech, "drc/rule_decks/sg13g2_tech_default.json"))
    if not os.path.isfile(options.gds):
        fail(f"missing GDS {options.gds}")

    # Only TopMetal2 is read, which keeps a full-chip file quick
    layout = db.Layout()
    load = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(layer, datatype), 0)
    load.set_layer_map(layers, False)
    try:
        layout.read(options.gds, load)
    except RuntimeError as error:
        fail(f"cannot read {options.gds}: {error}")

    if options.top:
        top = layout.cell(options.top)
        if top is None:
            fail(f"no cell {options.top} in {options.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {options.gds}, name one with --top")
        top = tops[0]

    index = layout.find_layer(layer, datatype)
    metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail(f"no TopMetal2 ({layer}/{datatype}) in {top.name}")

    # Same construction as the kit's deck: the parts wider than the width limit, then their separation
    # from all TopMetal2 where the edges face each other over more than the run length.
    dbu = layout.dbu
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(space / dbu), False, db.Metrics.Euclidian, None,
                                   round(run / dbu) + 1, None)

    found = []
    for pair in pairs.each():
        box = pair.bbox()
        first, second = pair.first, pair.second
        overlap = max(0.0, min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
                      - max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x)))
        overlap = max(overlap, min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
                      - max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y)))
        found.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu,
                      pair.distance() * dbu, overlap * dbu))
    found.sort()

    for number, (x0, y0, x1, y1, distance, parallel) in enumerate(found[:options.shown], 1):
        print(f"FAIL tm2_spacing {number}: ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um, "
              f"space {distance:.3f} um, parallel run {parallel:.3f} um")
    if len(found) > options.shown:
        print(f"tm2_spacing: {len(found) - options.shown} more not shown")

    wide_area = wide.area() * dbu * dbu
    print(f"tm2_spacing: {top.name}, TopMetal2 {layer}/{datatype}, {metal.count()} shapes, "
          f"{wide_area:.1f} um2 wider than {width:g} um, "
          f"{len(found)} places under {space:g} um over more than {run:g} um")
    if found:
        print(f"FAIL tm2_spacing: {len(found)} TM2.bR violations in {options.gds}")
        sys.exit(1)
    print(f"PASS tm2_spacing: {options.gds}")


if __name__ == "__main__":
    main()
