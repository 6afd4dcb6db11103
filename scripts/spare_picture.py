#!/usr/bin/env python3
"""Picture of a level's spare-cell clusters: standard cells faint, spares bright, clusters numbered."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

from spare_report import Unparsed, centre, read_def, read_lefs, split_level

COLOURS = {"die": 0x808080, "blocks": 0xc8d8e8, "cells": 0xd0d0d0, "spares": 0xe0102f, "numbers": 0x000000}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--width", type=int, default=1400, help="image width in pixels")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        components, _ = read_def(args.def_file)
        spares, cells = split_level(masters, components, args.spare_prefix)
        with open(args.def_file) as layout:
            die = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;.*?^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            layout.read(100000), re.S | re.M)
        if die is None:
            raise Unparsed(f"{args.def_file}: no rectangular DIEAREA after UNITS near the top")
    except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
        print(f"FAIL spare picture input: {type(error).__name__}: {error}")
        return 1
    if not spares:
        print(f"FAIL spare picture: no cell named {args.spare_prefix}* in {args.def_file}")
        return 1
    units = int(die.group(1))
    x0, y0, x1, y1 = (int(value) / units for value in die.groups()[1:])

    # shapes
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(COLOURS)}
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                               db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))

    def box(name, grow=0.0):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height).enlarged(grow, grow)

    for name, component in components.items():
        if component[1] is not None and masters[component[0]]["class"] == "BLOCK":
            top.shapes(layers["blocks"]).insert(box(name))
    for name in cells:
        top.shapes(layers["cells"]).insert(box(name))

    # Spares are grown to a few pixels, or a cluster would vanish at this scale.
    grow = 2.5 * (x1 - x0) / args.width
    clusters = defaultdict(list)
    for name, (cluster, _) in spares.items():
        top.shapes(layers["spares"]).insert(box(name, grow))
        clusters[cluster].append(centre(components[name], masters))
    size = 14 * (x1 - x0) / args.width
    for cluster, spots in clusters.items():
        x = max(x for x, _ in spots) + 2 * grow
        y = sum(y for _, y in spots) / len(spots)
        text = db.DText(str(cluster), db.DTrans(x, y))
        text.size = size
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["numbers"]).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    for name, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.02 * (x1 - x0)
    view.zoom_box(db.DBox(x0, y0, x1, y1).enlarged(margin, margin))
    view.save_image(args.out, args.width, int(args.width * (y1 - y0 + 2 * margin) / (x1 - x0 + 2 * margin)))
    print(f"spare picture: {len(spares)} spares in {len(clusters)} clusters among {len(cells)} standard cells, "
          f"{args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
