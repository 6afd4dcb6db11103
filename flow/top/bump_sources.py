#!/usr/bin/env python3
import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nSPECIALNETS")
    end = text.index("\nEND SPECIALNETS")
    straps = {rail: [] for rail in RAILS}
    for block in text[start:end].split(";"):
        head = re.match(r"\s*(?:SPECIALNETS \d+\s*)?- (\S+)", block)
        if not head or head.group(1) not in RAILS:
            continue
        rail = head.group(1)
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            layer, width, x0, y0, x1, y1 = match.groups()
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            straps[rail].append((layer, int(width), x0, y0, x1, y1))
    return units, die, straps


def bump_sites(die, units, pitch, offset, size):
    """Bump centres in um whose pads lie on the die: VDD on the grid at offset, VSS on the same
    grid moved by half a pitch in x and y."""
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    sites = {}
    for rail, shift in zip(RAILS, (0.0, pitch / 2)):
        xs = []
        x = offset + shift
        while x + size / 2 <= width:
            xs.append(x)
            x += pitch
        ys = []
        y = offset + shift
        while y + size / 2 <= height:
            ys.append(y)
            y += pitch
        sites[rail] = [(x, y) for y in ys for x in xs]
    return sites


def main():
    parser = argparse.ArgumentParser(description="power.sources for the bumps, as points on the top straps under each pad")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=float(os.environ.get("BUMP_PITCH", 50)))
    parser.add_argument("--size", type=float, default=float(os.environ.get("BUMP_SIZE", 20)))
    parser.add_argument("--offset", type=float, default=float(os.environ.get("BUMP_OFFSET", 25)))
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    half = args.size / 2
    lines = ["[power]"]
    failed = False
    for rail, sites in bump_sites(die, units, args.pitch, args.offset, args.size).items():
        vertical = [s for s in straps[rail] if s[0] == args.layer and s[2] == s[4]]
        points = []
        empty = []
        for bx, by in sites:
            under = []
            for _, width, x0, y0, _, y1 in vertical:
                x = x0 / units
                if abs(x - bx) <= half and min(y0, y1) / units <= by - half / 2 and max(y0, y1) / units >= by + half / 2:
                    under.append(x)
            if not under:
                empty.append((bx, by))
            for x in sorted(under):
                for y in (by - half / 2, by, by + half / 2):
                    points.append((x, y))
        print(f"{rail}: {len(sites)} bumps, {len(points)} points on {args.layer}")
        if empty or not sites:
            failed = True
            for bx, by in empty:
                print(f"{rail}: no {args.layer} strap under the bump at ({bx:.1f}, {by:.1f})", file=sys.stderr)
        body = ",\n".join(f'  ["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{rail} = [\n{body},\n]")
    open(args.output, "w").write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
