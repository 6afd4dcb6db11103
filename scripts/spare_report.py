#!/usr/bin/env python3
"""Spare-cell clusters of a placed or routed level: contents, area, reach from the level's cells, and ties."""
import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy as np

MAX_DISTANCE_UM = 30.0
NOT_STANDARD = re.compile(r"^(FILLER|TAPCELL)")
TIE = re.compile(r"^TIE(LO|HI)")
TIE_KIND = "tielo"
PRINTED = 5


class Unparsed(Exception):
    pass


def read_lefs(paths):
    """Class, size, area and pins (direction and use) of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        in_properties = False
        for number, line in enumerate(open(path), 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            try:
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE" and pin is None:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] in ("DIRECTION", "USE") and pin is not None:
                    masters[name]["pins"][pin][words[0].lower()] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, name):
                    name = name if words[1] == pin else None
                    pin = None
            except (IndexError, ValueError):
                raise Unparsed(f"{path}:{number}: {line.strip()}")
    for name, master in masters.items():
        if master["size"] is None:
            raise Unparsed(f"LEF macro {name} has no SIZE")
        master["area"] = master["size"][0] * master["size"][1]
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        raise Unparsed(f"{path}: no {name} section")
    parts = match.group(1).split(";")
    if parts[-1].strip():
        raise Unparsed(f"{path}: {name} ends inside a statement: {parts[-1].strip()[:80]}")
    return parts[:-1]


def read_def(path):
    """Placed components in um, and the connections of every net; wiring is skipped."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units is None:
        raise Unparsed(f"{path}: no UNITS")
    units = int(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS", path):
        statement = " ".join(statement.split())
        match = re.match(r"- (\S+) (\S+)( .*)?$", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if match is None or (place is None and "+ UNPLACED" not in statement):
            raise Unparsed(f"{path}: COMPONENTS: {statement[:80]}")
        components[match.group(1)] = (match.group(2), int(place.group(2)) / units, int(place.group(3)) / units,
                                      place.group(4)) if place else (match.group(2), None, None, None)
    nets = {}
    for statement in section(text, "NETS", path):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        match = re.fullmatch(r"\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*", head)
        if match is None:
            raise Unparsed(f"{path}: NETS: {' '.join(head.split())[:80]}")
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return components, nets


def centre(component, masters):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def split_level(masters, components, prefix):
    """Spares as cluster and kind by name, and the level's other placed standard cells."""
    pattern = re.compile(rf"{re.escape(prefix)}(\d+)_([a-z0-9]+)_(\d+)")
    spares, cells = {}, []
    for name, component in components.items():
        if component[0] not in masters:
            raise Unparsed(f"no LEF for {component[0]} ({name})")
        if name.startswith(prefix):
            match = pattern.fullmatch(name)
            if match is None or component[1] is None:
                raise Unparsed(f"spare {name} is {'not placed' if match else 'not named <prefix><cluster>_<kind>_<n>'}")
            spares[name] = (int(match.group(1)), match.group(2))
        elif component[1] is not None and masters[component[0]]["class"] == "CORE" and \
                not NOT_STANDARD.match(component[0]):
            cells.append(name)
    return spares, cells


class Report:
    def __init__(self):
        self.failed = False
        self.lines = []

    def line(self, ok, name, detail, warn=False):
        self.failed |= not ok and not warn
        self.lines.append(f"{'PASS' if ok else 'WARN' if warn else 'FAIL'} {name}: {detail}")
        print(self.lines[-1])

    def text(self, line=""):
        self.lines.append(line)


def listed(items, what):
    return f"{len(items)} {what}, first {', '.join(items[:PRINTED])}"


def check(report, args, masters, components, nets):
    spares, cells = split_level(masters, components, args.spare_prefix)
    if not spares:
        report.line(False, "spares present", f"no cell named {args.spare_prefix}* in {args.def_file}")
        return
    if not cells:
        raise Unparsed("no placed standard cells besides the spares")

    # clusters and kinds
    clusters = defaultdict(list)
    kinds, kind_area = Counter(), Counter()
    for name, (cluster, kind) in spares.items():
        clusters[cluster].append(name)
        kinds[kind] += 1
        kind_area[kind] += masters[components[name][0]]["area"]
    report.text(f"{'cluster':>7}  {'x um':>8}  {'y um':>8}  {'cells':>5}  kinds")
    points, missing, full = {}, [], []
    for cluster in sorted(clusters):
        points[cluster] = np.array([centre(components[name], masters) for name in clusters[cluster]])
        held = Counter(spares[name][1] for name in clusters[cluster])
        x, y = points[cluster].mean(axis=0)
        report.text(f"{cluster:7d}  {x:8.2f}  {y:8.2f}  {len(clusters[cluster]):5d}  "
                    f"{', '.join(f'{kind} {count}' for kind, count in sorted(held.items()))}")
        lacking = sorted(set(kinds) - set(held))
        missing += [f"cluster {cluster} lacks {kind}" for kind in lacking]
        if not lacking:
            full.append(cluster)
    report.text()
    report.text(f"{'kind':10s}  {'count':>6}  {'area um2':>9}")
    for kind in sorted(kinds):
        report.text(f"{kind:10s}  {kinds[kind]:6d}  {kind_area[kind]:9.3f}")
    spare_area = sum(kind_area.values())
    cell_area = sum(masters[components[name][0]]["area"] for name in cells)
    summary = f"{len(spares)} spares in {len(clusters)} clusters, {spare_area:.2f} um2, " \
              f"{100 * spare_area / cell_area:.2f}% of the {cell_area:.2f} um2 of {len(cells)} standard cells"
    report.text(f"{'total':10s}  {len(spares):6d}  {spare_area:9.3f}  ({summary})")
    report.text()
    print(f"{args.level}: {summary}")
    report.line(True, "spares present", f"{len(kinds)} kinds ({', '.join(sorted(kinds))})")
    report.line(not missing, "cluster kinds", listed(missing, "missing") if missing else
                f"every one of {len(clusters)} clusters holds all {len(kinds)} kinds")

    # A cell is measured to the farthest spare of a cluster, so that every kind is within the figure.
    xy = np.array([centre(components[name], masters) for name in cells])
    best = np.full(len(cells), np.inf)
    nearest = np.full(len(cells), -1)
    for cluster in full:
        spots = np.unique(points[cluster], axis=0)
        reach = np.sqrt(((xy[:, None, :] - spots[None, :, :]) ** 2).sum(axis=2).max(axis=1))
        closer = reach < best
        best[closer] = reach[closer]
        nearest[closer] = cluster
    worst = int(np.argmax(best))
    name = cells[worst].replace("\\", "")
    report.line(best[worst] <= args.max_distance, "coverage",
                f"worst {best[worst]:.2f} um from {name} at "
                f"({xy[worst][0]:.2f}, {xy[worst][1]:.2f}) to the nearest full cluster" +
                (f" ({nearest[worst]})" if nearest[worst] >= 0 else ", of which there is none") +
                f", limit {args.max_distance:g} um, median {np.median(best):.2f} um")
    check_ties(report, masters, components, nets, spares)


def check_ties(report, masters, components, nets, spares):
    untied, clocks, driven = [], [], []
    inputs = flops = 0
    net_of = {(inst, pin): net for net, connections in nets.items() for inst, pin in connections}
    for name in sorted(spares):
        if spares[name][1] == TIE_KIND:
            continue
        master = components[name][0]
        for pin, info in sorted(masters[master]["pins"].items()):
            net = net_of.get((name, pin))
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["direction"] == "OUTPUT":
                if net is not None and len(nets[net]) > 1:
                    driven.append(f"{name}/{pin} on {net}")
                continue
            if info["direction"] != "INPUT":
                raise Unparsed(f"{master} pin {pin} has direction {info['direction']}")
            inputs += 1
            flops += info["use"] == "CLOCK"
            if net is None or not tied(nets[net], components, masters):
                untied.append(f"{name}/{pin} " + ("open" if net is None else f"on {net}"))
                if info["use"] == "CLOCK":
                    clocks.append(untied[-1])
    report.line(not untied, "spare inputs tied", listed(untied, "not on a tie net") if untied else
                f"all {inputs} inputs on nets driven by tie cells")
    report.line(not clocks, "spare flop clocks tied", listed(clocks, "not on a tie net") if clocks else
                f"the clock pins of all {flops} spare flops are on tie nets")
    report.line(not driven, "spare outputs open", listed(driven, "connected, taken as ECO use") if driven else
                "no spare output is connected", warn=True)


def tied(connections, components, masters):
    """A net driven by tie cells alone."""
    drivers = []
    for inst, pin in connections:
        if inst == "PIN":
            return False
        master = components[inst][0]
        info = masters[master]["pins"].get(pin)
        if info is None:
            raise Unparsed(f"{master} has no pin {pin}")
        if info["direction"] == "OUTPUT":
            drivers.append(master)
    return bool(drivers) and all(TIE.match(master) for master in drivers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE_UM)
    args = parser.parse_args()

    report = Report()
    report.text(f"Spare cells of {args.level} in {args.def_file}")
    report.text(f"Read the COMPONENTS and NETS of the DEF and the macros of {len(args.lef)} LEF files. "
                f"Wiring and special nets were not read.")
    report.text()
    try:
        masters = read_lefs(args.lef)
        components, nets = read_def(args.def_file)
        check(report, args, masters, components, nets)
    except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
        report.line(False, f"{args.level} input", f"{type(error).__name__}: {error}")
    with open(args.out, "w") as out:
        out.write("\n".join(report.lines) + "\n")
    print(f"spare report: {'failed' if report.failed else 'passed'}, written to {args.out}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
