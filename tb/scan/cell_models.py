#!/usr/bin/env python3
"""Writes the platform's cell models for every threshold the netlists use, for the shift bench."""
import argparse
import pathlib
import re

SUFFIXES = ("R", "L", "SL")
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?|Q), ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    if len(sources) < 6:
        raise SystemExit(f"cell models missing in {folder}")
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for primitive in re.findall(r"^primitive .*?^endprimitive\s*$", text, re.M | re.S):
            primitives.setdefault(primitive.split()[1], primitive)
        text = re.sub(r"^primitive .*?^endprimitive\s*$", "", text, flags=re.M | re.S)
        # a flop on a gated clock sees its edge a few delta cycles late through the clock gate
        # model and would take the new value of the flop before it, so flop and latch outputs
        # get 10 ps.
        if "SEQ" in source.name:
            text = "\n".join(SEQUENTIAL_OUTPUT.sub(r"\1buf #0.01 (\2, ", line) for line in text.split("\n"))
        modules.append(text)

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        # the platform has RVT models only, and the other thresholds behave the same
        for suffix in SUFFIXES:
            for text in modules:
                out.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text) + "\n")


if __name__ == "__main__":
    main()
