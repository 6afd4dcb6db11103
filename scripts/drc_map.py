#!/usr/bin/env python3
"""Picture of a die's 10 um windows that the DRC draws checked, with its blocks and macros outlined."""
import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay


def die_and_parts(def_path, sizes):
    units, die, parts = None, None, []
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) / units for value in found.groups()]
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                parts.append((found.group(2), (x, y, x + width, y + height)))
    if die is None:
        raise ValueError(f"{def_path}: no DIEAREA")
    return die, parts


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO (\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def checked_windows(table):
    windows = set()
    with open(table) as text:
        lines = text.read().split("windows (column,line) that each run checked\n")
    if len(lines) != 2:
        raise ValueError(f"{table}: no list of windows")
    for row in lines[1].strip().split("\n"):
        for window in row.split("\t")[1].split():
            column, line = window.split(",")
            windows.add((int(column), int(line)))
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--windows", required=True, help="table written by drc_windows.py --out")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the blocks and macros to outline")
    parser.add_argument("--block", help="master whose windows are counted apart: inside it, across its edge, outside")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        windows = checked_windows(args.windows)
        (x0, y0, x1, y1), parts = die_and_parts(args.def_path, lef_sizes(args.lef))
    except (OSError, ValueError) as error:
        print(f"drc map: {error}", file=sys.stderr)
        return 1
    if not parts:
        print(f"drc map: no block or macro of the LEFs is placed in {args.def_path}", file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    checked = layout.layer(1, 0)
    unchecked = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    columns, lines = math.ceil((x1 - x0) / 10.0), math.ceil((y1 - y0) / 10.0)
    step_x, step_y = (x1 - x0) / columns, (y1 - y0) / lines
    blocks = [db.DBox(*box) for master, box in parts if master == args.block]
    counts = collections.Counter()
    for column in range(columns):
        for line in range(lines):
            box = db.DBox(x0 + column * step_x, y0 + line * step_y, x0 + (column + 1) * step_x, y0 + (line + 1) * step_y)
            top.shapes(checked if (column, line) in windows else unchecked).insert(box.enlarged(-0.6, -0.6))
            if any(block.contains(box.p1) and block.contains(box.p2) for block in blocks):
                place = f"inside {args.block}"
            elif any(block.overlaps(box) for block in blocks):
                place = f"across the edge of {args.block}"
            else:
                place = f"outside {args.block}"
            counts[place, (column, line) in windows] += 1
    for place in sorted({place for place, _ in counts}):
        print(f"drc map: {place}: {counts[place, True]} of {counts[place, True] + counts[place, False]} windows checked")
    for _, (left, bottom, right, upper) in parts:
        top.shapes(outline).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(right, bottom), db.DPoint(right, upper),
                                             db.DPoint(left, upper), db.DPoint(left, bottom)], 1.2))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, color in ((checked, 0x2e8b57), (unchecked, 0xd9d9d9), (outline, 0x202020)):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1).enlarged(5, 5))
    view.save_image(args.out, 1000, int(1000 * (y1 - y0 + 10) / (x1 - x0 + 10)))
    print(f"drc map: {len(windows)} of {columns * lines} windows checked, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
