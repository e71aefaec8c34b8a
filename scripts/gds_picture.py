#!/usr/bin/env python3
"""Draw the routing layers of a GDS as a PNG, one colour a layer."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 GDS numbers of the routing layers (drawing purpose)
LAYERS = [
    ("Metal2", 10, "#1f77b4"),
    ("Metal3", 30, "#2ca02c"),
    ("Metal4", 50, "#d62728"),
    ("Metal5", 67, "#9467bd"),
    ("TopMetal1", 126, "#ff7f0e"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        sys.exit(f"gds_picture: missing {args.gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, False)
    view.clear_layers()
    for name, number, colour in LAYERS:
        node = lay.LayerProperties()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).layout().top_cell().dbbox()
    view.save_image(args.png, args.width, int(args.width * box.height() / box.width()))
    print(f"gds_picture: wrote {args.png}")


if __name__ == "__main__":
    main()
