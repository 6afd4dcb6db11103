#!/usr/bin/env python3
"""Chain map of a stitched DEF (a shard alone, or the top with the shard's DEF), with its checks."""
import argparse
import hashlib
import re
import sys

MAX_HOP_UM = 30.0
BALANCE_PCT = 1.0
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SYNC_FIRST_STAGE = r"(^|\.)u_\w*sync\.stage1\b"
RESET_SYNC = r"reset_sync\."
OFF_CHAIN_CLOCKS = {"tck": "on tck, holds the TAP's test set-up"}
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")
PRINTED_FAULTS = 20


class Unparsed(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size and pin directions of every macro."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def statements(lines, start):
    """DEF statements of a section, from '- ' to ';', joined into one string each."""
    text = []
    for number in range(start, len(lines)):
        line = lines[number].strip()
        if line.startswith("END "):
            if text:
                raise Unparsed(f"line {number + 1}: section ends inside a statement")
            return
        if not text and not line.startswith("-"):
            continue
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text), number + 1
            text = []
    raise Unparsed("section without END")


def read_def(path):
    lines = open(path).read().split("\n")
    design = {"path": path, "units": None, "die": None, "components": {}, "pins": {}, "nets": {}, "net_of": {}}
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
            sections[words[0]] = number + 1
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise Unparsed(f"{path}: no {section} section")
    if design["units"] is None:
        raise Unparsed(f"{path}: no UNITS")
    units = design["units"]

    for text, number in statements(lines, sections["COMPONENTS"]):
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if place is None:
            raise Unparsed(f"{path}:{number}: component without a place: {words[1]}")
        design["components"][words[1]] = {
            "master": words[2], "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
            "orient": place.group(4)}

    for text, number in statements(lines, sections["PINS"]):
        words = text.split()
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][words[1]] = {
            "direction": direction.group(1) if direction else "INPUT",
            "net": net.group(1) if net else words[1],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None}

    for text, number in statements(lines, sections["NETS"]):
        words = text.split()
        name = words[1]
        body = text.split(" + ", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[len(words[0]) + len(name) + 2:])
        design["nets"][name] = connections
        for inst, pin in connections:
            design["net_of"][(inst, pin)] = name
    return design


class Level:
    """One DEF with its cells' pin directions: what drives a net and where scan data goes."""

    def __init__(self, design, masters, block_pins):
        self.design = design
        self.masters = masters
        self.block_pins = block_pins
        self.clock_memo = {}

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master in self.block_pins:
            return self.block_pins[master].get(pin)
        if master not in self.masters:
            raise Unparsed(f"no LEF for {master}")
        direction = self.masters[master]["pins"].get(pin)
        if direction is None:
            raise Unparsed(f"{master} has no pin {pin}")
        return direction

    def center(self, inst):
        component = self.design["components"][inst]
        width, height = self.masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    def input_net(self, inst, pin):
        return self.design["net_of"].get((inst, pin))

    def output_net(self, inst):
        for pin in ("QN", "Q", "Y"):
            net = self.design["net_of"].get((inst, pin))
            if net is not None:
                return net
        return None

    def scan_sinks(self, net, inverted=False, depth=0):
        """Scan inputs that a net reaches directly or through buffers and inverters."""
        if net is None or depth > 50:
            return []
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out") and self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("port", pin, inverted))
                continue
            master = self.master(inst)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", inst, inverted))
            elif LOCKUP.match(master) and pin == "D":
                found.append(("latch", inst, inverted))
            elif master in self.block_pins and PORT.match(pin) and pin.startswith("scan_in"):
                found.append(("block", (inst, pin), inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and self.direction(inst, pin) == "INPUT":
                found += self.scan_sinks(self.design["net_of"].get((inst, "Y")),
                                         inverted != bool(INVERTER.match(master)), depth + 1)
        return found

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def clock(self, net, depth=0):
        """Input port at the root of a clock net, through clock gates, buffers and inverters."""
        if net is None or depth > 50:
            return ""
        if net in self.clock_memo:
            return self.clock_memo[net]
        driver = self.driver(net)
        clock = ""
        if driver is not None:
            inst, pin = driver
            if inst == "PIN":
                clock = pin
            elif CLOCK_GATE.match(self.master(inst)):
                clock = self.clock(self.input_net(inst, "CLK"), depth + 1)
            elif BUFFER.match(self.master(inst)) or INVERTER.match(self.master(inst)):
                clock = self.clock(self.input_net(inst, "A"), depth + 1)
        self.clock_memo[net] = clock
        return clock

    def clock_of(self, inst):
        return self.clock(self.input_net(inst, "CLK"))

    def clock_tied(self, inst):
        net = self.input_net(inst, "CLK")
        driver = self.driver(net) if net is not None else None
        return driver is not None and driver[0] != "PIN" and bool(TIE.match(self.master(driver[0])))


class Chains:
    def __init__(self, args):
        self.args = args
        self.faults = []
        self.on_chain = {"top": set(), "shard": set()}

    def fault(self, text):
        self.faults.append(text)

    def segment(self, level, area, net, inverted, stop):
        """Cells from a net to the first stop element; returns cells, the stop and the parity."""
        cells = []
        seen = set()
        while True:
            sinks = level.scan_sinks(net, inverted)
            if len(sinks) != 1:
                where = cells[-1]["name"] if cells else net
                self.fault(f"{area}: {'no scan input' if not sinks else 'a fork'} after {clean(where)}")
                return cells, None, inverted
            kind, target, inverted = sinks[0]
            if kind in stop:
                return cells, (kind, target), inverted
            if kind not in ("flop", "latch") or target in seen:
                self.fault(f"{area}: scan path loops or leaves at {kind} {clean(str(target))}")
                return cells, None, inverted
            seen.add(target)
            self.on_chain[area].add(target)
            x, y = level.center(target)
            cells.append({"name": target, "kind": kind, "area": area, "clock": level.clock_of(target),
                          "master": level.master(target), "x": x, "y": y})
            if kind == "flop":
                inverted = not inverted
            net = level.output_net(target)

    def off_chain(self, level, area):
        rows = []
        for inst, component in sorted(level.design["components"].items()):
            master = component["master"]
            if not SEQUENTIAL.match(master) or inst in self.on_chain[area]:
                continue
            clock = level.clock_of(inst)
            if clean(inst).startswith(self.args.spare_prefix):
                reason = "spare cell for metal-only ECOs, clock pin tied" if level.clock_tied(inst) else None
                if reason is None:
                    self.fault(f"{area}: spare {clean(inst)} ({master}) is on no chain and its clock pin is not tied")
            elif clock in OFF_CHAIN_CLOCKS:
                reason = OFF_CHAIN_CLOCKS[clock]
            elif re.search(self.args.reset_sync, clean(inst)) and not SCAN_FLOP.match(master):
                reason = "asynchronous reset synchronizer stage, no scan cell has an asynchronous reset"
            else:
                reason = None
                self.fault(f"{area}: {clean(inst)} ({master}) is on no chain and has no reason to be off")
            rows.append((area, clean(inst), master, clock or "-", reason or "none", *level.center(inst)))
        return rows


def hops_of(cells):
    flops = [cell for cell in cells if cell["kind"] == "flop"]
    return [(abs(b["x"] - a["x"]) + abs(b["y"] - a["y"]), a, b) for a, b in zip(flops, flops[1:])]


def check_chain(chains, number, cells, args):
    """Lockups at every clock change and partition junction, the end of every segment, and no spares."""
    previous = None
    latch = None
    for cell in cells:
        if clean(cell["name"]).startswith(args.spare_prefix):
            chains.fault(f"chain {number}: spare {clean(cell['name'])} is on the chain")
        if cell["kind"] == "latch":
            if previous is not None and cell["clock"] != previous["clock"]:
                chains.fault(f"chain {number}: lockup {clean(cell['name'])} on {cell['clock']} "
                             f"follows {clean(previous['name'])} on {previous['clock']}")
            latch = cell
            continue
        if previous is not None and (cell["clock"] != previous["clock"] or cell["area"] != previous["area"]):
            if latch is None:
                what = "clock change" if cell["clock"] != previous["clock"] else "partition junction"
                chains.fault(f"chain {number}: {what} from {clean(previous['name'])} to {clean(cell['name'])} "
                             f"without a lockup latch")
            elif cell["area"] != previous["area"] and latch["area"] != "top":
                chains.fault(f"chain {number}: lockup {clean(latch['name'])} into a shard is not in the top")
        previous = cell
        latch = None
    if not cells:
        return
    if cells[-1]["kind"] != "latch" or cells[-1]["area"] != "shard":
        chains.fault(f"chain {number}: no lockup latch in the shard ahead of scan_out")

    # the last flop of every segment
    flops = [cell for cell in cells if cell["kind"] == "flop"]
    for flop, after in zip(flops, flops[1:] + [None]):
        if after is not None and after["area"] == flop["area"]:
            continue
        if re.search(args.sync_first_stage, clean(flop["name"])):
            chains.fault(f"chain {number}: a segment ends on the synchronizer first stage {clean(flop['name'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="stitched DEF of the level checked")
    parser.add_argument("--shard-def", help="stitched DEF of the shard, when --def is the top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--shard-master", default="mmp_shard")
    parser.add_argument("--map", required=True, help="chain map to write")
    parser.add_argument("--summary", help="chain, length and inversion as TSV, for the shift bench")
    parser.add_argument("--export", help="every cell of every chain and the cells off the chains as TSV, "
                        "shard cells placed in the top's frame when --def is the top")
    parser.add_argument("--max-hop", type=float, default=MAX_HOP_UM)
    parser.add_argument("--balance", type=float, default=BALANCE_PCT)
    parser.add_argument("--sync-first-stage", default=SYNC_FIRST_STAGE)
    parser.add_argument("--reset-sync", default=RESET_SYNC)
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells for metal-only ECOs")
    args = parser.parse_args()
    args.top_def = args.shard_def is not None

    chains = Chains(args)
    try:
        masters = read_lefs(args.lef)
        if args.top_def:
            shard = Level(read_def(args.shard_def), masters, {})
            top = Level(read_def(args.def_file), masters, {args.shard_master: {
                name: pin["direction"] for name, pin in shard.design["pins"].items()}})
        else:
            shard = Level(read_def(args.def_file), masters, {})
            top = None
        result = build(chains, args, top, shard)
    except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
        print(f"FAIL chain map input: {type(error).__name__}: {error}")
        return 1
    write_map(args, *result, chains.faults)
    if args.export:
        try:
            write_export(args, result[0], result[2], top, shard)
        except (OSError, Unparsed, KeyError) as error:
            print(f"FAIL chain map export: {type(error).__name__}: {error}")
            return 1
    for fault in chains.faults[:PRINTED_FAULTS]:
        print(f"FAIL {fault}")
    if len(chains.faults) > PRINTED_FAULTS:
        print(f"FAIL and {len(chains.faults) - PRINTED_FAULTS} more faults, listed in the map")
    summary_line(result[0])
    if chains.faults:
        print(f"chain map: {len(chains.faults)} faults, map in {args.map}")
        return 1
    print(f"chain map: no faults, map in {args.map}")
    return 0


def ports(design, prefix):
    found = {}
    for name in design["pins"]:
        match = PORT.match(name)
        if match and match.group(1) == prefix:
            found[int(match.group(2))] = name
    return found


def shard_segments(chains, shard):
    """The shard's own segments, scan_in[i] to scan_out[i]."""
    segments = {}
    for index, port in sorted(ports(shard.design, "scan_in").items()):
        net = shard.design["pins"][port]["net"]
        cells, stop, inverted = chains.segment(shard, "shard", net, False, ("port",))
        if stop is not None and stop[1] != f"scan_out[{index}]":
            chains.fault(f"shard segment {index} ends at {stop[1]}, not scan_out[{index}]")
        segments[index] = (cells, inverted, stop is not None)
    for index in ports(shard.design, "scan_out"):
        if index not in segments or not segments[index][2]:
            chains.fault(f"shard port scan_out[{index}] is not driven by a chain")
    return segments


def build(chains, args, top, shard):
    segments = shard_segments(chains, shard)
    rows = []
    if top is None:
        for index, (cells, inverted, complete) in sorted(segments.items()):
            rows.append({"chain": index, "scan_in": f"scan_in[{index}]", "cells": cells, "inverted": inverted,
                         "complete": complete, "scan_out": f"scan_out[{index}]"})
    else:
        shards = sorted(name for name, component in top.design["components"].items()
                        if component["master"] == args.shard_master)
        for index, port in sorted(ports(top.design, "scan_in").items()):
            net = top.design["pins"][port]["net"]
            cells, stop, inverted = chains.segment(top, "top", net, False, ("block", "port"))
            complete = False
            if stop is not None and stop[0] == "block":
                inst, pin = stop[1]
                entry = int(PORT.match(pin).group(2))
                wanted = (f"u_shard{index // 4}", index % 4)
                if (clean(inst), entry) != wanted:
                    chains.fault(f"chain {index} enters {clean(inst)}/{pin}, not {wanted[0]}/scan_in[{wanted[1]}]")
                shard_cells, shard_inverted, shard_complete = segments.get(entry, ([], False, False))
                clocks = {cell["clock"] for cell in shard_cells}
                top_clock = {clock: top.clock(top.design["net_of"].get((inst, clock))) or clock for clock in clocks}
                cells += [dict(cell, instance=clean(inst), clock=top_clock[cell["clock"]]) for cell in shard_cells]
                inverted = inverted != shard_inverted
                out_net = top.design["net_of"].get((inst, f"scan_out[{entry}]"))
                sinks = top.scan_sinks(out_net, inverted)
                if len(sinks) == 1 and sinks[0][0] == "port":
                    inverted = sinks[0][2]
                    complete = shard_complete
                    if sinks[0][1] != f"scan_out[{index}]":
                        chains.fault(f"chain {index} leaves by {sinks[0][1]}, not scan_out[{index}]")
                else:
                    chains.fault(f"chain {index}: {clean(inst)}/scan_out[{entry}] reaches no single top scan_out port")
            elif stop is not None:
                chains.fault(f"chain {index} reaches {stop[1]} without passing a shard")
            rows.append({"chain": index, "scan_in": port, "cells": cells, "inverted": inverted,
                         "complete": complete, "scan_out": f"scan_out[{index}]"})
        for index in ports(top.design, "scan_out"):
            if not any(row["chain"] == index and row["complete"] for row in rows):
                chains.fault(f"top port scan_out[{index}] is not driven by a complete chain")
        if len(shards) != 4:
            chains.fault(f"{len(shards)} shard instances, wanted 4")

    # lengths, lockups, hops
    lengths = {row["chain"]: sum(cell["kind"] == "flop" for cell in row["cells"]) for row in rows}
    longest = max(lengths.values()) if lengths else 0
    for row in rows:
        check_chain(chains, row["chain"], row["cells"], args)
        length = lengths[row["chain"]]
        if longest and 100.0 * (longest - length) / longest > args.balance:
            chains.fault(f"chain {row['chain']}: {length} flops, more than {args.balance:g}% short of the "
                         f"longest ({longest})")
        shard_cells = [cell for cell in row["cells"] if cell["area"] == "shard"]
        row["hops"] = hops_of(shard_cells)
        row["top_hops"] = hops_of([cell for cell in row["cells"] if cell["area"] == "top"])
        if not row["cells"]:
            chains.fault(f"chain {row['chain']}: no scan flops")
    if top is None:
        for index, (cells, inverted, complete) in segments.items():
            for hop, a, b in hops_of(cells):
                if hop > args.max_hop:
                    chains.fault(f"shard segment {index}: hop of {hop:.2f} um from {clean(a['name'])} to "
                                 f"{clean(b['name'])}")
    else:
        for index, (cells, inverted, complete) in segments.items():
            long_hops = [hop for hop, a, b in hops_of(cells) if hop > args.max_hop]
            if long_hops:
                chains.fault(f"shard segment {index}: {len(long_hops)} hops over {args.max_hop:g} um, "
                             f"longest {max(long_hops):.2f} um")

    off = chains.off_chain(shard, "shard")
    if top is not None:
        off += chains.off_chain(top, "top")
    return rows, lengths, off


def summary_line(rows):
    if rows:
        lengths = [sum(cell["kind"] == "flop" for cell in row["cells"]) for row in rows]
        latches = sum(cell["kind"] == "latch" for row in rows for cell in row["cells"])
        hops = [hop for row in rows for hop, a, b in row["hops"]]
        print(f"chains {len(rows)}  flops {min(lengths)} to {max(lengths)}  lockup latches {latches}  "
              f"longest shard hop {max(hops) if hops else 0:.2f} um")


def write_map(args, rows, lengths, off, faults):
    with open(args.map, "w") as out:
        out.write(f"Chain map of {args.def_file}" + (f" with {args.shard_def}" if args.shard_def else "") + "\n\n")
        for fault in faults:
            out.write(f"FAIL {fault}\n")
        if faults:
            out.write("\n")
        out.write("chain  scan_in       flops  top  shard  lockups  inverted  max shard hop  max top hop\n")
        for row in rows:
            cells = row["cells"]
            top_flops = sum(c["kind"] == "flop" and c["area"] == "top" for c in cells)
            shard_flops = sum(c["kind"] == "flop" and c["area"] == "shard" for c in cells)
            latches = [c for c in cells if c["kind"] == "latch"]
            out.write(f"{row['chain']:5d}  {row['scan_in']:12s}  {lengths[row['chain']]:5d}  {top_flops:4d}  "
                      f"{shard_flops:5d}  {len(latches):7d}  {'yes' if row['inverted'] else 'no':8s}  "
                      f"{max([h for h, a, b in row['hops']], default=0):10.2f} um  "
                      f"{max([h for h, a, b in row['top_hops']], default=0):8.2f} um\n")
        for row in rows:
            out.write(f"\nchain {row['chain']}\n")
            position = 0
            previous = None
            for cell in row["cells"]:
                hop = ""
                if cell["kind"] == "flop":
                    position += 1
                    if previous is not None and previous["area"] == cell["area"]:
                        hop = f"{abs(cell['x'] - previous['x']) + abs(cell['y'] - previous['y']):.2f}"
                    previous = cell
                where = cell.get("instance", "top" if cell["area"] == "top" else "shard")
                out.write(f"{position if cell['kind'] == 'flop' else '-':>6}  {cell['kind']:5s}  {where:8s}  "
                          f"{cell['clock'] or '-':5s}  {cell['x']:8.2f} {cell['y']:8.2f}  {hop:>6s}  "
                          f"{clean(cell['name'])}\n")
        out.write("\noff the chains\n")
        for area, name, master, clock, reason, x, y in off:
            out.write(f"{area:5s}  {clock:5s}  {master:24s}  {name}  ({reason})\n")
    if args.summary:
        with open(args.summary, "w") as out:
            out.write("chain\tlength\tinverted\n")
            for row in rows:
                out.write(f"{row['chain']}\t{lengths[row['chain']]}\t{int(row['inverted'])}\n")


# unit vectors of a placed shard's frame in the top's, by DEF orientation
FRAMES = {"N": (1, 1), "FN": (-1, 1), "S": (-1, -1), "FS": (1, -1)}


def to_top(top, shard, instance, x, y):
    component = top.design["components"][instance]
    die = shard.design["die"]
    if die is None or len(die) < 4:
        raise Unparsed(f"{shard.design['path']}: no DIEAREA")
    if component["orient"] not in FRAMES:
        raise Unparsed(f"{instance} is placed {component['orient']}")
    units = shard.design["units"]
    x, y = x - die[0] / units, y - die[1] / units
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    sign_x, sign_y = FRAMES[component["orient"]]
    return (component["x"] + (x if sign_x > 0 else width - x),
            component["y"] + (y if sign_y > 0 else height - y))


def stamp(path):
    with open(path, "rb") as layout:
        return f"{path} (MD5 {hashlib.md5(layout.read()).hexdigest()})"


def write_export(args, rows, off, top, shard):
    level = top or shard
    with open(args.export, "w") as out:
        out.write(f"# chain map of {stamp(args.def_file)}" + (f" with {stamp(args.shard_def)}" if top else "") + "\n")
        out.write("chain\tposition\tkind\tpartition\tcell\tmaster\tclock\tx_um\ty_um\thop_um\tnote\n")
        for row in rows:
            entries = [port_entry(level, row["scan_in"], "")]
            position = 0
            for cell in row["cells"]:
                x, y = cell["x"], cell["y"]
                if "instance" in cell:
                    x, y = to_top(top, shard, cell["instance"], x, y)
                if cell["kind"] == "flop":
                    position += 1
                entries.append((position if cell["kind"] == "flop" else "-", cell["kind"],
                                cell.get("instance", cell["area"]), clean(cell["name"]), cell["master"],
                                cell["clock"] or "-", x, y, ""))
            note = ("inverted" if row["inverted"] else "not inverted") if row["complete"] else "not reached"
            entries.append(port_entry(level, row["scan_out"], note))
            previous = None
            for position, kind, partition, name, master, clock, x, y, note in entries:
                hop = "-"
                if previous is not None and None not in (x, previous[0]):
                    hop = f"{abs(x - previous[0]) + abs(y - previous[1]):.3f}"
                out.write(f"{row['chain']}\t{position}\t{kind}\t{partition}\t{name}\t{master}\t{clock}\t"
                          f"{place(x)}\t{place(y)}\t{hop}\t{note}\n")
                previous = (x, y)
        for area, name, master, clock, reason, x, y in off:
            out.write(f"-\t-\toff\t{area}\t{name}\t{master}\t{clock}\t{place(x)}\t{place(y)}\t-\t{reason}\n")


def port_entry(level, port, note):
    pin = level.design["pins"].get(port, {})
    return ("-", "port", "top" if level.block_pins else "shard", port, "-", "-", pin.get("x"), pin.get("y"), note)


def place(value):
    return "-" if value is None else f"{value:.3f}"


if __name__ == "__main__":
    sys.exit(main())
