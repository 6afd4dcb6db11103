#!/usr/bin/env python3
"""Which 10 um windows of the die each DRC draw checked, and their union per level."""
import argparse
import collections
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.5
# A cut keeps every shape within 0.6 um of its window, and one tap cell from anywhere. The window is
# the only one whose reach holds nearly all the small shapes. A window that is empty inside (over a
# macro drawn as pins only) may be told from its neighbour by one band alone, and is then unplaced.
REACH_UM = 0.6 + SMALL_UM / 2
SURE_SHARE = 0.95


class Unread(Exception):
    pass


def die_of(report):
    """The die's size in um, from the DIEAREA of the DEF that the run read."""
    paths = [path for path in report["inputs"] if path.endswith(".def")]
    if len(paths) != 1 or not os.path.exists(paths[0]):
        raise Unread(f"the run's DEF is not at hand: {paths}")
    path = paths[0]
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return x1 - x0, y1 - y0
    raise Unread(f"{path}: no DIEAREA")


def place(job):
    """(column, line) of one window file: where most of its small shapes lie, since a cut keeps whole shapes and adds a tap."""
    path, columns, lines, step_x, step_y = job
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() * layout.dbu < SMALL_UM and box.height() * layout.dbu < SMALL_UM:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
            shapes.next()
    if not xs:
        return Unread(f"{path}: no shapes")
    inside = collections.Counter()
    for column in range(columns):
        low, high = column * step_x - REACH_UM, (column + 1) * step_x + REACH_UM
        across = [y for x, y in zip(xs, ys) if low <= x <= high]
        if len(across) < SURE_SHARE * len(xs):
            continue
        for line in range(lines):
            bottom, top_edge = line * step_y - REACH_UM, (line + 1) * step_y + REACH_UM
            inside[column, line] = sum(1 for y in across if bottom <= y <= top_edge)
    holding = [window for window, count in inside.items() if count >= SURE_SHARE * len(xs)]
    return holding[0] if len(holding) == 1 else None


def checked(folder, width, height, pool):
    """(column, line) of each window{N}.gds of a run, None where it can't be placed, and the die's window count."""
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    step_x, step_y = width / columns, height / lines
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")), key=lambda p: int(re.findall(r"(\d+)\.gds$", p)[0]))
    found = pool.map(place, [(path, columns, lines, step_x, step_y) for path in files])
    for result in found:
        if isinstance(result, Unread):
            raise result
    return found, columns * lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders of one level, each holding drc/ and report.json")
    parser.add_argument("--out", help="table of windows per run")
    parser.add_argument("--jobs", type=int, default=1, help="window files read side by side")
    args = parser.parse_args()
    with multiprocessing.Pool(args.jobs) as pool:
        return union_of(args, pool)


def union_of(args, pool):
    union, total, rows, layouts, placed = set(), None, [], [], []
    try:
        for folder in args.runs:
            with open(os.path.join(folder, "report.json")) as text:
                report = json.load(text)
            drc = report["checks"].get("drc")
            if not drc:
                raise Unread(f"{folder}: no drc check in the report")
            notes = " ".join(drc.get("notes", []))
            stated = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
            if not stated:
                raise Unread(f"{folder}: the report does not say how many windows the deck ran on")
            windows, count = checked(folder, *die_of(report), pool)
            if len(windows) != int(stated.group(1)) or count != int(stated.group(2)):
                raise Unread(f"{folder}: {len(windows)} window files of a die of {count} windows, the report says {stated.group(1)} of {stated.group(2)}")
            repeated = {window for window in windows if windows.count(window) > 1}
            unplaced = sum(1 for window in windows if window is None or window in repeated)
            windows = [window for window in windows if window is not None and window not in repeated]
            layout = sorted(digest[:12] for path, digest in report["inputs"].items() if path.endswith((".def", ".gds")))
            if layouts and layout != layouts[0]:
                raise Unread(f"{folder}: another layout than the first run's ({layout} against {layouts[0]})")
            layouts.append(layout)
            if total not in (None, count):
                raise Unread(f"{folder}: a die of {count} windows, the others have {total}")
            total = count
            new = set(windows) - union
            union |= set(windows)
            placed.append(f"{folder}\t" + " ".join(f"{column},{line}" for column, line in sorted(windows)))
            rows.append(f"{folder}\t{drc['status']}\t{len(windows)}\t{unplaced}\t{len(new)}\t{len(union)}")
    except (Unread, OSError, KeyError, ValueError) as error:
        print(f"drc windows: {error}", file=sys.stderr)
        return 1
    table = "run\tverdict\tplaced\tunplaced\tnew\tunion\n" + "\n".join(rows) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(table + "\nwindows (column,line) that each run checked\n" + "\n".join(placed) + "\n")
    print(table, end="")
    print(f"layout {' '.join(layouts[0])}: union {len(union)} of {total} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
