#!/usr/bin/env python3
"""Case analysis that opens every clock gate for shift, for a timer that passes no edge through a gate whose SE is held at 1."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="ICGx", help="prefix of the clock gate cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pattern = re.compile(r"^\s*" + re.escape(args.cell) + r"\S*\s+\\?(\S+)\s+\(")
    gates = []
    with open(args.netlist) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found:
                gates.append(found.group(1))
    if not gates:
        print(f"shift gates: no {args.cell}* cell in {args.netlist}", file=sys.stderr)
        return 1

    # SE is 1 in shift, and 0 here only so that the clock is traced through the gate
    with open(args.out, "w") as out:
        for gate in sorted(gates):
            out.write(f"set_case_analysis 0 [get_pins {{{gate}/SE}}]\n")
    print(f"shift gates: {len(gates)} clock gates in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
