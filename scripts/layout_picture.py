#!/usr/bin/env python3
"""Draw a placed or routed DEF as a unit map: macros as boxes, standard cells coloured by their top-level unit."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ddc", "#1f77b4"),
    ("u_delay_line", "#17becf"),
    ("u_lane_array", "#d62728"),
    ("u_integrator", "#2ca02c"),
    ("u_calibrator", "#9467bd"),
    ("u_readout", "#ff7f0e"),
    ("u_config", "#8c564b"),
    ("u_ring_if", "#e377c2"),
]
OTHER = "#7f7f7f"
MACRO = "#bcbd22"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the cell and macro sizes")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    for path in [args.def_file, *args.lef]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing {path}")

    sizes = lef_sizes(args.lef)
    text = open(args.def_file, errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("map")
    layers = {}
    for index, (_, colour) in enumerate([*UNITS, ("other", OTHER), ("macro", MACRO), ("die", "#000000")]):
        layers[colour] = layout.layer(index + 1, 0)
    top.shapes(layers["#000000"]).insert(db.Box(*die).enlarged(0, 0))

    placed = 0
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match[1].replace("\\", ""), match[2], match[3]
        where = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not where or master not in sizes:
            continue
        x, y, orient = int(where[1]), int(where[2]), where[3]
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.startswith("RM_"):
            top.shapes(layers[MACRO]).insert(box)
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        colour = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
        top.shapes(layers[colour]).insert(box)
        placed += 1

    path = os.path.splitext(args.png)[0] + ".map.gds"
    layout.write(path)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    for node in view.each_layer():
        source = node.source_layer
        colour = [c for c, index in layers.items() if layout.get_info(index).layer == source]
        if colour:
            value = int(colour[0][1:], 16)
            node.fill_color = value
            node.frame_color = value
            node.dither_pattern = 0 if colour[0] not in ("#000000", MACRO) else (1 if colour[0] == MACRO else 1)
            if colour[0] == "#000000":
                node.fill_color = 0xffffff
                node.dither_pattern = 1
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    os.remove(path)
    print(f"layout_picture: {placed} cells, wrote {args.png}")


if __name__ == "__main__":
    main()
