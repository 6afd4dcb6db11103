#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SIDES = ("plain", "project")


def read_result(path):
    """The slacks, port line and failures of one session, with the lines that were not understood."""
    found = {"setup": None, "hold": None, "ports": None, "unconstrained": None, "fail": [], "pass": False, "unparsed": []}
    if not path.exists():
        found["fail"].append(f"no result: {path}")
        return found
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("# "):
            continue
        match = re.fullmatch(r"(setup|hold) (-?[0-9.]+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
        elif re.match(r"unconstrained endpoints: \d+", line):
            found["unconstrained"] = int(re.match(r"unconstrained endpoints: (\d+)", line).group(1))
        elif line.startswith("ports: "):
            found["ports"] = line[len("ports: "):]
        elif line.startswith("FAIL "):
            found["fail"].append(line[len("FAIL "):])
        elif line.startswith("PASS "):
            found["pass"] = True
        else:
            found["unparsed"].append(f"{path}:{number}: unparsed line: {line}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--levels", required=True, nargs="+")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    head = ("level", "mode", "corner", "setup", "project", "diff", "hold", "project", "diff", "verdict")
    rows = [head]
    notes = []
    misses = 0
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                results = {side: read_result(args.results / f"{level}_{mode}_{corner}_{side}.txt") for side in SIDES}
                problems = []
                for side, found in results.items():
                    problems += [f"{side}: {text}" for text in found["fail"]]
                    problems += [f"{side}: {text}" for text in found["unparsed"]]
                    for figure in ("setup", "hold"):
                        if found[figure] is None and not found["fail"]:
                            problems.append(f"{side}: no {figure} slack")
                    if not found["fail"] and not found["pass"]:
                        problems.append(f"{side}: no verdict")
                counts = [results[side]["unconstrained"] for side in SIDES]
                if None in counts and not problems:
                    problems.append("no count of unconstrained endpoints")
                elif counts[0] != counts[1]:
                    problems.append(f"{counts[0]} unconstrained endpoints against the project's {counts[1]}")
                cells = [level, mode, corner]
                for figure in ("setup", "hold"):
                    plain = results["plain"][figure]
                    project = results["project"][figure]
                    if plain is None or project is None:
                        cells += [str(plain) if plain is not None else "-", str(project) if project is not None else "-", "-"]
                        continue
                    diff = plain - project
                    cells += [f"{plain:.3f}", f"{project:.3f}", f"{diff:+.3f}"]
                    if abs(diff) > args.tolerance:
                        problems.append(f"{figure} differs by {diff:+.3f} ps")
                cells.append("pass" if not problems else "FAIL")
                rows.append(cells)
                if problems:
                    misses += 1
                    notes += [f"FAIL {level} {mode} {corner}: {text}" for text in problems]
                if results["plain"]["ports"]:
                    notes.append(f"{level} {mode} {corner} ports: {results['plain']['ports']}")

    widths = [max(len(row[column]) for row in rows) for column in range(len(head))]
    lines = [f"delivered mode files against the project's constraints, worst slack in ps"
             f"{', ' + args.run if args.run else ''}; tolerance {args.tolerance} ps"]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += notes
    checked = len(rows) - 1
    if misses:
        lines.append(f"FAIL delivered constraints: {misses} of {checked} level, mode and corner sessions failed")
    else:
        lines.append(f"PASS delivered constraints: {checked} level, mode and corner sessions within {args.tolerance} ps")
    text = "\n".join(lines) + "\n"
    args.out.write_text(text)
    sys.stdout.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
