#!/usr/bin/env python3
"""Table of every macro's BIST result in a bench run's log, with the seeded faults and where they showed."""
import argparse
import pathlib
import re
import sys

from bist_map import Unparsed, macro_map

RESULT = re.compile(r"^bist macro (\d+) dut\.(\S+): (pass|fail), first failing address (\d+), seeded ([01])\s*$")
DONE = re.compile(r"^bist: done after (\d+) polls, fail ([01])\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")
SEEDED_ADDRESS = 5


def read_log(path, macros):
    """One dictionary per BIST in the log: results by macro and the fail flag."""
    passes, current, verdict = [], {}, None
    for number, line in enumerate(open(path), 1):
        if line.startswith("bist macro"):
            match = RESULT.match(line)
            if match is None:
                raise Unparsed(f"{path}:{number}: unparsed result line: {line.strip()}")
            index = int(match.group(1))
            if index >= len(macros) or macros[index][1] != match.group(2):
                raise Unparsed(f"{path}:{number}: macro {index} is not {match.group(2)} in the RTL")
            current[index] = (match.group(3), int(match.group(4)), match.group(5) == "1")
        elif line.startswith("bist: done"):
            match = DONE.match(line)
            if match is None or len(current) != len(macros):
                raise Unparsed(f"{path}:{number}: BIST end after {len(current)} of {len(macros)} results")
            passes.append({"results": current, "fail": match.group(2) == "1"})
            current = {}
        elif VERDICT.match(line):
            verdict = line.strip()
    if current:
        raise Unparsed(f"{path}: {len(current)} results without their BIST end")
    if not passes:
        raise Unparsed(f"{path}: no BIST result")
    if verdict is None:
        raise Unparsed(f"{path}: no bench verdict")
    return passes, verdict


def outcome(result):
    state, address, seeded = result
    return f"fail at {address}" if state == "fail" else "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--run", default="", help="the run's plusargs, for the heading")
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".", help="project checkout, for the macro map")
    args = parser.parse_args()
    try:
        macros = macro_map(pathlib.Path(args.root))
        passes, verdict = read_log(args.log, macros)
    except (OSError, Unparsed, KeyError) as error:
        print(f"FAIL bist table: {type(error).__name__}: {error}")
        return 1

    # seeded macros must fail at the seeded word, and no other macro may fail
    faults = []
    for number, bist in enumerate(passes, 1):
        for index, result in sorted(bist["results"].items()):
            state, address, seeded = result
            if seeded and (state, address) != ("fail", SEEDED_ADDRESS):
                faults.append(f"BIST {number}: seeded macro {index} reported {outcome(result)}")
            elif not seeded and state == "fail":
                faults.append(f"BIST {number}: macro {index} failed at {address} without a seeded fault")
        if bist["fail"] != any(state == "fail" for state, address, seeded in bist["results"].values()):
            faults.append(f"BIST {number}: fail flag {int(bist['fail'])} disagrees with the results")
    if not verdict.startswith("BENCH PASS"):
        faults.append(f"the bench ended with {verdict}")

    with open(args.out, "w") as out:
        out.write(f"BIST results of {args.log}" + (f" ({args.run})" if args.run else "") + f"\n{verdict}\n\n")
        for number, bist in enumerate(passes, 1):
            failed = sum(state == "fail" for state, address, seeded in bist["results"].values())
            out.write(f"BIST {number}: {len(macros) - failed} of {len(macros)} macros pass, {failed} fail, "
                      f"fail flag {int(bist['fail'])}\n")
        out.write(("\nmacro  instance" + " " * 50 + "kit macro           "
                   + "  ".join(f"BIST {number:<7d}" for number in range(1, len(passes) + 1))).rstrip() + "\n")
        for index, path, macro, low in macros:
            out.write(f"{index:5d}  {path:56s}  {macro:18s}  "
                      + "  ".join(f"{outcome(bist['results'][index]):12s}" for bist in passes).rstrip() + "\n")
        out.write("\nseeded faults\n")
        seeded = [index for index, path, macro, low in macros if passes[0]["results"][index][2]]
        for index in seeded:
            reports = ", ".join(f"BIST {number} {outcome(bist['results'][index])}"
                                for number, bist in enumerate(passes, 1))
            out.write(f"{index:5d}  {macros[index][1]:56s}  word {SEEDED_ADDRESS}, reported by macro {index}: "
                      f"{reports}\n")
        if not seeded:
            out.write("none\n")
        for fault in faults:
            out.write(f"FAIL {fault}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    failed = [sum(state == "fail" for state, address, seeded in bist["results"].values()) for bist in passes]
    print(f"bist table: {len(passes)} BIST, {' and '.join(map(str, failed))} of {len(macros)} macros failing, "
          f"{len(seeded)} seeded, {verdict}, table in {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
