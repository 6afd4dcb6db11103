#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan targets of its level."""
import argparse
import re
import sys

CHANNEL_MAX_UM = 12.0
SHARD_UTILIZATION_PCT = 62.0
SHARD_UTILIZATION_TOLERANCE_PCT = 3.0
SHARD_MACROS = 18
TOP_MACROS = 12
TOP_LAYER = {"top": "M7", "shard": "M6"}
EAST_SHARDS = ("u_shard2", "u_shard3")
WEST_SHARDS = ("u_shard0", "u_shard1")
LINK_PORT = re.compile(r"^(fill|verdict|purge)_")
TOP_LINK_PORT = re.compile(r"^s([0-3])_((fill|verdict|purge)_.*)$")
PIN_TOLERANCE_UM = 0.1
CLOCK_TOLERANCE_UM = 0.5
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")


class Unparsed(Exception):
    pass


def read_settings(path):
    """Assignments of a make settings file; any line that is not one fails."""
    values = {}
    lines = open(path).read().split("\n")
    number = 0
    in_define = False
    while number < len(lines):
        line = lines[number]
        start = number
        while line.endswith("\\"):
            number += 1
            if number >= len(lines):
                raise Unparsed(f"{path}:{start + 1}: continuation at the end of the file")
            line = line[:-1] + " " + lines[number]
        number += 1
        text = line.split("#", 1)[0].strip()
        if in_define:
            in_define = text != "endef"
            continue
        if not text:
            continue
        if text.startswith("define "):
            in_define = True
            continue
        if re.match(r"^(include|-include|sinclude|ifeq|ifneq|ifdef|ifndef|else|endif)\b", text):
            continue
        match = re.match(r"^(?:export\s+|override\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(:=|::=|\?=|\+=|=)\s*(.*)$", text)
        if not match:
            raise Unparsed(f"{path}:{start + 1}: {text}")
        name, operator, value = match.groups()
        if operator == "+=":
            values[name] = (values.get(name, "") + " " + value).strip()
        elif operator != "?=" or name not in values:
            values[name] = value.strip()
    return values


def read_lefs(paths):
    """Size, class and first pin rectangle of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        in_port = in_properties = False
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "PORT" and pin:
                in_port = True
                layer = None
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port and pin not in masters[name]["pins"]:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                masters[name]["pins"][pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and in_port:
                in_port = False
                pin = None
    for name, master in masters.items():
        if master["size"] is None:
            raise Unparsed(f"LEF macro {name} has no SIZE")
    return masters


def statements(text):
    for part in text.split(";"):
        part = " ".join(part.split())
        if part:
            yield part


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "wires": []}
    sections = re.compile(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS|VIAS|NONDEFAULTRULES|PROPERTYDEFINITIONS|"
                          r"GROUPS|REGIONS|FILLS|STYLES|SCANCHAINS)\b[^;]*;(.*?)^END \1\b", re.S | re.M)
    rest = sections.sub("", text)
    for match in sections.finditer(text):
        design.setdefault("sections", set()).add(match.group(1))
        reader = SECTION_READERS.get(match.group(1))
        if reader:
            for statement in statements(match.group(2)):
                reader(design, statement)
    for statement in statements(rest):
        word = statement.split()[0]
        if word == "UNITS":
            design["units"] = int(statement.split()[3])
        elif word == "DIEAREA":
            numbers = [int(v) for v in re.findall(r"-?\d+", statement)]
            if len(numbers) != 4:
                raise Unparsed(f"{path}: DIEAREA other than a rectangle: {statement}")
            design["die"] = numbers
        elif word == "ROW":
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", statement)
            if not match:
                raise Unparsed(f"{path}: {statement}")
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            design["rows"].append((x, y, count_x, count_y, step_x, step_y))
        elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "TRACKS", "GCELLGRID",
                      "HISTORY", "END"):
            continue
        else:
            raise Unparsed(f"{path}: {statement[:80]}")
    for key in ("units", "die"):
        if key not in design:
            raise Unparsed(f"{path}: no {key.upper()}")
    return design


def read_component(design, statement):
    match = re.match(r"- (\S+) (\S+)(.*)$", statement)
    if not match:
        raise Unparsed(f"COMPONENTS: {statement[:80]}")
    name, master, options = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", options)
    if place:
        design["components"][unescape(name)] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    elif "UNPLACED" in options or "+" not in options:
        design["components"][unescape(name)] = (master, None, None, None)
    else:
        raise Unparsed(f"COMPONENTS: {statement[:80]}")


def read_pin(design, statement):
    match = re.match(r"- (\S+) ", statement)
    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not match:
        raise Unparsed(f"PINS: {statement[:80]}")
    if re.search(r"\+ USE (POWER|GROUND)\b", statement):
        return
    if not layer or not place:
        design["pins"][unescape(match.group(1))] = None
        return
    if place.group(4) != "N":
        raise Unparsed(f"PINS: orientation {place.group(4)} of {match.group(1)}")
    x, y = int(place.group(2)), int(place.group(3))
    x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
    design["pins"][unescape(match.group(1))] = (layer.group(1), x + x0, y + y0, x + x1, y + y1)


def read_blockage(design, statement):
    rects = [[int(v) for v in r] for r in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
    layer = re.match(r"- LAYER (\S+)", statement)
    if statement.startswith("- PLACEMENT"):
        kind = "placement"
    elif layer:
        kind = layer.group(1)
    else:
        raise Unparsed(f"BLOCKAGES: {statement[:80]}")
    if not rects:
        raise Unparsed(f"BLOCKAGES: {statement[:80]}")
    for rect in rects:
        design["blockages"].append((kind, rect))


def read_net(design, statement):
    """Wire segments of a routed net, each via taken as a point on its upper layer."""
    match = re.match(r"- (\S+)", statement)
    if not match:
        raise Unparsed(f"NETS: {statement[:80]}")
    for wire in re.finditer(r"(?:ROUTED|NEW) (\w+) (?:TAPER )?(?:STYLE \d+ )?((?:\( [^)]* \) ?(?:(?!NEW )\w+ ?)?)+)",
                           statement):
        net, layer = match.group(1), wire.group(1)
        x, y = None, None
        alone = False
        for point, word in re.findall(r"\( ([^)]*) \)|(\S+)", wire.group(2)):
            values = point.split()
            if word == "RECT" or len(values) == 4:
                continue
            if word:
                via = re.match(r"(?i)via(\d)_?(\d)", word)
                if not via or x is None:
                    raise Unparsed(f"NETS: via {word} of {net}")
                design["wires"].append((net, f"M{max(via.groups())}", x, y, x, y))
                alone = False
                continue
            if len(values) not in (2, 3):
                raise Unparsed(f"NETS: point ( {point} ) of {net}")
            start = (x, y)
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            alone = start == (None, None)
            if not alone:
                design["wires"].append((net, layer, *start, x, y))
        if alone:
            design["wires"].append((net, layer, x, y, x, y))


SECTION_READERS = {"COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage, "NETS": read_net}


def unescape(name):
    return name.replace("\\", "")


def placed_box(component, masters, units):
    master, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def overlap(a0, a1, b0, b1):
    return min(a1, b1) - max(a0, b0)


class Report:
    def __init__(self):
        self.failed = False

    def line(self, ok, name, detail):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def blocks_of(design, masters):
    units = design["units"]
    blocks = {}
    for name, component in design["components"].items():
        master = component[0]
        if master not in masters:
            raise Unparsed(f"no LEF for {master} ({name})")
        if masters[master]["class"] == "BLOCK":
            if component[1] is None:
                raise Unparsed(f"block {name} is not placed")
            blocks[name] = placed_box(component, masters, units)
    return blocks


def check_channels(report, blocks):
    widest = (0.0, "")
    overlaps = []
    names = sorted(blocks)
    for name in names:
        x0, y0, x1, y1 = blocks[name]
        nearest = {}
        for other in names:
            if other == name:
                continue
            u0, v0, u1, v1 = blocks[other]
            if overlap(x0, x1, u0, u1) > 0 and overlap(y0, y1, v0, v1) > 0:
                overlaps.append(f"{name}/{other}")
                continue
            if overlap(y0, y1, v0, v1) > 0:
                if u0 >= x1:
                    nearest.setdefault("east", []).append((u0 - x1, other))
                if u1 <= x0:
                    nearest.setdefault("west", []).append((x0 - u1, other))
            if overlap(x0, x1, u0, u1) > 0:
                if v0 >= y1:
                    nearest.setdefault("north", []).append((v0 - y1, other))
                if v1 <= y0:
                    nearest.setdefault("south", []).append((y0 - v1, other))
        for side, gaps in nearest.items():
            gap, other = min(gaps)
            if gap > widest[0]:
                widest = (gap, f"{name} {side} to {other}")
    report.line(not overlaps, "block overlap", ", ".join(sorted(set(overlaps))) or f"none among {len(blocks)} blocks")
    report.line(widest[0] <= CHANNEL_MAX_UM + 1e-6, "channels",
                f"widest {widest[0]:.3f} um ({widest[1]}), at most {CHANNEL_MAX_UM:g}")


def check_routing_layer(report, settings, design, level, stage):
    wanted = TOP_LAYER[level]
    found = settings.get("MAX_ROUTING_LAYER")
    report.line(found == wanted, "routing layer setting", f"MAX_ROUTING_LAYER {found}, wanted {wanted}")
    if stage == "routed" and not design["wires"]:
        report.line(False, "routing layers used", "no signal wiring in a routed DEF")
        return
    limit = int(wanted[1:])
    above = sorted({layer for _, layer, *_ in design["wires"] if layer.startswith("M") and int(layer[1:]) > limit})
    report.line(not above, "routing layers used",
                f"signal wiring on {', '.join(above)}" if above else
                f"{len(design['wires'])} wire segments and vias, none above {wanted}")


def check_top(report, design, masters, settings, shard_master, stage):
    units = design["units"]
    die = [v / units for v in design["die"]]
    blocks = blocks_of(design, masters)
    shards = {n: b for n, b in blocks.items() if design["components"][n][0] == shard_master}
    macros = {n: b for n, b in blocks.items() if n not in shards}

    report.line(sorted(shards) == sorted(WEST_SHARDS + EAST_SHARDS) and len(macros) == TOP_MACROS, "macro count",
                f"{len(shards)} shards ({', '.join(sorted(shards))}), {len(macros)} spine macros, "
                f"wanted 4 and {TOP_MACROS}")

    orientations = {n: design["components"][n][3] for n in shards}
    wrong = [f"{n} {o}" for n, o in sorted(orientations.items())
             if o != ("FN" if n in EAST_SHARDS else "N")]
    report.line(not wrong and len(orientations) == 4, "orientation",
                ", ".join(wrong) + " (east shards MY, west R0)" if wrong else
                "u_shard0 and u_shard1 R0, u_shard2 and u_shard3 MY")

    keepout_width, keepout_height = (float(v) for v in settings["KEEPOUT_SIZE"].split())
    centre = (die[0] + die[2]) / 2
    keepout = (centre - keepout_width / 2, die[3] - keepout_height, centre + keepout_width / 2, die[3])
    blocks_with_keepout = dict(blocks)
    blocks_with_keepout["keep-out"] = keepout
    check_channels(report, blocks_with_keepout)

    inside = []
    for name, component in design["components"].items():
        if component[1] is None:
            continue
        x0, y0, x1, y1 = placed_box(component, masters, units)
        if overlap(x0, x1, keepout[0], keepout[2]) > 0 and overlap(y0, y1, keepout[1], keepout[3]) > 0:
            inside.append(name)
    for name, pin in design["pins"].items():
        if pin and overlap(pin[1] / units, pin[3] / units, keepout[0], keepout[2]) > 0 and \
                overlap(pin[2] / units, pin[4] / units, keepout[1], keepout[3]) > 0:
            inside.append(f"pin {name}")
    wires = {net for net, _, x0, y0, x1, y1 in design["wires"]
             if min(x0, x1) / units < keepout[2] and max(x0, x1) / units > keepout[0] and
             min(y0, y1) / units < keepout[3] and max(y0, y1) / units > keepout[1]}
    inside += [f"wire of {net}" for net in sorted(wires)]
    report.line(not inside, "keep-out empty",
                f"{len(inside)} inside, first {', '.join(inside[:5])}" if inside else
                f"no cell, pin or signal wire in {keepout_width:g} x {keepout_height:g} um at x {keepout[0]:.2f}")

    def covers(rect):
        x0, y0, x1, y1 = (v / units for v in rect)
        return x0 <= keepout[0] + 1e-3 and y0 <= keepout[1] + 1e-3 and x1 >= keepout[2] - 1e-3 and y1 >= keepout[3] - 1e-3
    blocked = {kind for kind, rect in design["blockages"] if covers(rect)}
    wanted = {"placement"} | {f"M{level}" for level in range(1, int(TOP_LAYER["top"][1:]) + 1)}
    missing = sorted(wanted - blocked)
    report.line(not missing, "keep-out blockages",
                f"missing {', '.join(missing)}" if missing else "placement and M1 to M7 routing blockages")

    check_top_pins(report, design, masters, shards, die)
    check_routing_layer(report, settings, design, "top", stage)


def check_top_pins(report, design, masters, shards, die):
    units = design["units"]
    faults = []
    links = 0
    south = 0
    if not design["pins"]:
        faults.append("no pins")
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            faults.append(f"{name} not placed")
            continue
        layer, x0, y0, x1, y1 = pin[0], pin[1] / units, pin[2] / units, pin[3] / units, pin[4] / units
        link = TOP_LINK_PORT.match(name)
        if link:
            links += 1
            shard = f"u_shard{link.group(1)}"
            west = shard in WEST_SHARDS
            on_edge = x0 <= die[0] + PIN_TOLERANCE_UM if west else x1 >= die[2] - PIN_TOLERANCE_UM
            if not on_edge:
                faults.append(f"{name} not on the {'west' if west else 'east'} edge")
                continue
            master, sx, sy, orient = design["components"][shard]
            shard_pin = masters[master]["pins"].get(link.group(2))
            if shard_pin is None:
                faults.append(f"{name}: the shard has no pin {link.group(2)}")
                continue
            offset = (y0 + y1) / 2 - (sy / units + shard_pin[2])
            if abs(offset) > PIN_TOLERANCE_UM:
                faults.append(f"{name} {offset:+.3f} um from {shard}/{link.group(2)}")
        else:
            south += 1
            if y0 > die[1] + PIN_TOLERANCE_UM:
                faults.append(f"{name} not on the south edge")
            if name == "clk":
                spine = (shards["u_shard1"][2] + shards["u_shard3"][0]) / 2
                if abs((x0 + x1) / 2 - spine) > CLOCK_TOLERANCE_UM:
                    faults.append(f"clk {(x0 + x1) / 2 - spine:+.3f} um from the spine's centre line")
    report.line(not faults, "pin sides",
                f"{len(faults)} faults, first {'; '.join(faults[:4])}" if faults else
                f"{links} link pins on the outer edges level with the shards' pins, {south} on the south edge, "
                f"clk on the spine's centre line")


def check_shard(report, design, masters, settings, stage):
    units = design["units"]
    die = [v / units for v in design["die"]]
    blocks = blocks_of(design, masters)
    report.line(len(blocks) == SHARD_MACROS, "macro count", f"{len(blocks)} macros, wanted {SHARD_MACROS}")

    if not design["rows"]:
        raise Unparsed("no ROW statements")
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        xs += [x, x + count_x * step_x]
        ys += [y, y + max(count_y * step_y, 1)]
    row_ys = sorted(set(ys[0::2]))
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = ((max(xs) - min(xs)) / units) * ((max(ys) - min(ys) + row_height) / units)
    area = 0.0
    for name, component in design["components"].items():
        if FILL_MASTERS.match(component[0]):
            continue
        width, height = masters[component[0]]["size"]
        area += width * height
    utilization = 100 * area / core
    detail = f"{utilization:.1f}% of a {core:.0f} um2 core, target {SHARD_UTILIZATION_PCT:g} +/- " \
             f"{SHARD_UTILIZATION_TOLERANCE_PCT:g}"
    # The target sizes the core for the placed cells. The clock tree, hold repair and the routed
    # repair add cells to that fixed core afterwards, so a routed DEF only reports the figure.
    if stage == "routed":
        report.note("utilization", f"{detail}, judged on the placed DEF")
    else:
        report.line(abs(utilization - SHARD_UTILIZATION_PCT) <= SHARD_UTILIZATION_TOLERANCE_PCT, "utilization",
                    detail)

    faults = []
    links = 0
    spine = 0
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            faults.append(f"{name} not placed")
            continue
        x0, y0, x1, y1 = (v / units for v in pin[1:])
        if LINK_PORT.match(name):
            links += 1
            if x0 > die[0] + PIN_TOLERANCE_UM:
                faults.append(f"{name} not on the west edge")
        else:
            spine += 1
            if x1 < die[2] - PIN_TOLERANCE_UM:
                faults.append(f"{name} not on the east edge")
            if name == "clk" and abs((y0 + y1) / 2 - (die[1] + die[3]) / 2) > CLOCK_TOLERANCE_UM:
                faults.append(f"clk {(y0 + y1) / 2 - (die[1] + die[3]) / 2:+.3f} um from the east edge's midpoint")
    if not design["pins"]:
        faults.append("no pins")
    report.line(not faults, "pin sides",
                f"{len(faults)} faults, first {'; '.join(faults[:4])}" if faults else
                f"{links} link pins on the west edge, {spine} on the east edge, clk at its midpoint")
    check_routing_layer(report, settings, design, "shard", stage)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "shard"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--shard-master", default="mmp_shard")
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed",
                        help="a routed DEF must hold signal wiring, and its utilization is only reported")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        if args.level == "top":
            check_top(report, design, masters, settings, args.shard_master, args.stage)
        else:
            check_shard(report, design, masters, settings, args.stage)
    except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
        report.line(False, f"{args.level} input", f"{type(error).__name__}: {error}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
