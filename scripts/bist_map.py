#!/usr/bin/env python3
"""Macro order of the TAP's BIST register, traced in the RTL from each BIST controller to the macros."""
import argparse
import itertools
import pathlib
import re
import sys

STATUS_BITS = 2
RESULT_BITS = 9
INSTANCE = re.compile(r"^([ \t]*)(?!(?:end|for|if|else|begin|module|assign)\b)(\w+)"
                      r"(?:\s*#\s*\(.*?\)\s*|\s+)(\w+)\s*\((.*?)\n\s*\);", re.M | re.S)
LOOP = re.compile(r"^([ \t]*)for \(genvar (\w+) = 0; \w+ < (\w+); \w+\+\+\) begin : (\w+)", re.M)

# the register layout that the table assumes, as the RTL writes it
LAYOUT = {
    "rtl/top/mmp_tap.sv": ["{bist_results, bist_fail, done_captured}", "localparam int DR_BITS = 758;"],
    "rtl/top/top_bist_ctrl.sv": ["assign results = {chain_results, top_results};",
                                 "{macro_fail[j], macro_fail_addr[8*j +: 8]}"],
    "rtl/shard/shard_bist_ctrl.sv": ["{macro_fail[j], macro_fail_addr[8*j +: 8]}", "assign bist_sdo = sr[0];"],
}


class Unparsed(Exception):
    pass


def read_modules(root):
    modules, kit = {}, set()
    for path in sorted(root.glob("rtl/**/*.sv")) + sorted(root.glob("rtl/models/*.v")):
        for name, body in re.findall(r"^module (\w+)(.*?)^endmodule", path.read_text(), re.M | re.S):
            modules[name] = body
            if path.parent.name == "models":
                kit.add(name)
    return modules, kit


def instances(body):
    for match in INSTANCE.finditer(body):
        ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(4)))
        loops = []
        for loop in LOOP.finditer(body[:match.start()]):
            end = re.compile(rf"^{loop.group(1)}end\b", re.M).search(body, loop.end())
            if end is None or end.start() > match.start():
                loops.append(loop.groups()[1:])
        yield match.group(2), match.group(3), ports, loops


def widths(body):
    return {name: int(msb) + 1 for msb, name in re.findall(r"logic\s*\[(\d+):0\]\s*(\w+)\s*;", body)}


def bits(expr, env, declared):
    """(vector, bit) of every bit of a connection, LSB first."""
    expr = expr.strip()
    if expr.startswith("{") and expr.endswith("}"):
        parts = expr[1:-1].split(",")
        return [bit for part in reversed(parts) for bit in bits(part, env, declared)]

    def value(text):
        return int(eval(text, {"__builtins__": {}}, dict(env)))

    match = re.fullmatch(r"(\w+)\[(.+?)\+:(.+)\]", expr)
    if match:
        return [(match.group(1), value(match.group(2)) + i) for i in range(value(match.group(3)))]
    match = re.fullmatch(r"(\w+)\[(.+):(.+)\]", expr)
    if match:
        return [(match.group(1), i) for i in range(value(match.group(3)), value(match.group(2)) + 1)]
    match = re.fullmatch(r"(\w+)\[(.+)\]", expr)
    if match:
        return [(match.group(1), value(match.group(2)))]
    if re.fullmatch(r"\w+", expr):
        if expr not in declared:
            raise Unparsed(f"no width for {expr}")
        return [(expr, i) for i in range(declared[expr])]
    raise Unparsed(f"connection {expr}")


def walk(modules, kit, name, prefix, targets, found):
    """Follow bist_done from a module's instances down to the wrappers that hold a kit macro."""
    body = modules[name]
    declared = dict(widths(body), bist_done=len(targets))
    for module, instance, ports, loops in instances(body):
        if "bist_done" not in ports or module not in modules:
            continue
        ranges = [range(int(bound)) if bound.isdigit() else range(len(targets)) for var, bound, label in loops]
        for values in itertools.product(*ranges):
            env = {var: value for (var, bound, label), value in zip(loops, values)}
            mapped = [targets.get(bit) for bit in bits(ports["bist_done"], env, declared)]
            if all(index is None for index in mapped):
                continue
            if None in mapped:
                raise Unparsed(f"{prefix}{instance}: bist_done only partly reaches the controller")
            path = prefix + "".join(f"{label}[{env[var]}]." for var, bound, label in loops) + instance
            macros = [(kind, inner) for kind, inner, inner_ports, inner_loops in instances(modules[module])
                      if kind in kit]
            if macros:
                if len(macros) != 1 or len(mapped) != 1:
                    raise Unparsed(f"{path}: {len(macros)} macros on {len(mapped)} results")
                found[mapped[0]] = (f"{path}.{macros[0][1]}", macros[0][0])
            else:
                walk(modules, kit, module, path + ".", {("bist_done", i): index for i, index in enumerate(mapped)},
                     found)


def level_macros(modules, kit, level, controller):
    body = modules[level]
    for module, instance, ports, loops in instances(body):
        if module == controller:
            order = bits(ports["macro_done"], {}, widths(body))
            found = {}
            walk(modules, kit, level, "", {bit: index for index, bit in enumerate(order)}, found)
            if sorted(found) != list(range(len(order))):
                raise Unparsed(f"{level}: {len(found)} of {len(order)} macro results traced")
            return [found[index] for index in range(len(order))]
    raise Unparsed(f"{level} has no {controller}")


def shard_order(modules):
    """Shards in the order their results leave the chain: the first one out lands lowest."""
    body = modules["mmp_top"]
    links = {}
    head = None
    for module, instance, ports, loops in instances(body):
        if module == "mmp_shard":
            links[ports["bist_sdo"].strip()] = (instance, ports["bist_sdi"].strip())
        elif module == "top_bist_ctrl":
            head = ports["bist_sdo"].strip()
    order = []
    while head in links and len(order) < len(links):
        instance, head = links[head]
        order.append(instance)
    if len(order) != 4:
        raise Unparsed(f"result chain passes {len(order)} shards")
    return order


def macro_map(root):
    """(index, instance path in mmp_top, kit macro, lowest register bit) of every macro."""
    for name, texts in LAYOUT.items():
        source = (root / name).read_text()
        for text in texts:
            if text not in source:
                raise Unparsed(f"{name} no longer holds '{text}'")
    modules, kit = read_modules(root)
    macros = level_macros(modules, kit, "mmp_top", "top_bist_ctrl")
    shard = level_macros(modules, kit, "mmp_shard", "shard_bist_ctrl")
    for instance in shard_order(modules):
        macros += [(f"{instance}.{path}", macro) for path, macro in shard]
    if STATUS_BITS + RESULT_BITS * len(macros) != 758:
        raise Unparsed(f"{len(macros)} macros do not fill the 758-bit register")
    return [(index, path, macro, STATUS_BITS + RESULT_BITS * index) for index, (path, macro) in enumerate(macros)]


def check_log(path, macros):
    """Every result line of a bench log names the macro that the map puts at its index."""
    lines = re.findall(r"^bist macro (\d+) dut\.(\S+):", open(path).read(), re.M)
    for index, instance in lines:
        if int(index) >= len(macros) or macros[int(index)][1] != instance:
            raise Unparsed(f"{path}: macro {index} is {instance} in the bench, not as in the RTL")
    if not lines or len(lines) % len(macros):
        raise Unparsed(f"{path}: {len(lines)} macro result lines")
    return len(lines) // len(macros)


def write_table(out, macros):
    out.write(".. generated by scripts/bist_map.py from the RTL's BIST wiring; do not edit\n\n")
    out.write(".. list-table:: Macro results in the BIST register\n   :header-rows: 1\n\n")
    out.write("   * - macro\n     - instance in ``mmp_top``\n     - kit macro\n     - fail bit\n"
              "     - first failing address\n")
    for index, path, macro, low in macros:
        out.write(f"   * - {index}\n     - ``{path}``\n     - ``{macro}``\n     - {low + 8}\n"
                  f"     - {low + 7}:{low}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="project checkout")
    parser.add_argument("--out", help="RST table to write")
    parser.add_argument("--log", nargs="*", default=[], help="bench logs whose macro lines must agree")
    args = parser.parse_args()
    try:
        macros = macro_map(pathlib.Path(args.root))
        checks = [(log, check_log(log, macros)) for log in args.log]
    except (OSError, Unparsed, KeyError, SyntaxError, NameError) as error:
        print(f"FAIL bist map: {type(error).__name__}: {error}")
        return 1
    if args.out:
        with open(args.out, "w") as out:
            write_table(out, macros)
    kinds = sorted({macro for index, path, macro, low in macros})
    print(f"bist map: {len(macros)} macros of {len(kinds)} kinds, register bits 2 to {macros[-1][3] + 8}")
    for log, passes in checks:
        print(f"bist map: {log} agrees on every macro in {passes} BIST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
