#!/usr/bin/env python3
"""Setup and hold slack of each level's sign-off run against the project's margins."""
import argparse
import json
import re
import sys

SETUP_MARGIN_NS = 0.010
HOLD_MARGIN_NS = 0.005
FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_(SS|TT|FF)_ns$")


def check(path, failures):
    try:
        report = json.load(open(path))
        figures = report["figures"]
        name = report["name"]
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"{path}: unreadable report ({error})")
        return
    # setup at the slow corner, hold at the fast one, in every mode
    wanted = {("setup", "SS"): SETUP_MARGIN_NS, ("hold", "FF"): HOLD_MARGIN_NS}
    seen = {key: 0 for key in wanted}
    for figure, value in sorted(figures.items()):
        match = FIGURE.match(figure)
        if not match or (match[1], match[3]) not in wanted:
            continue
        side, mode, corner = match.groups()
        margin = wanted[(side, corner)]
        seen[(side, corner)] += 1
        if not isinstance(value, (int, float)):
            failures.append(f"{name}: {figure} is not a number")
            continue
        verdict = "PASS" if value >= margin else "FAIL"
        print(f"{verdict} {name} {side} {mode} {corner}: {value * 1000:+.1f} ps (at least {margin * 1000:+.0f} ps)")
        if verdict == "FAIL":
            failures.append(f"{name}: {side} in {mode} at {corner} is {value * 1000:+.1f} ps")
    for (side, corner), count in seen.items():
        if count == 0:
            failures.append(f"{name}: no {side} figure at {corner}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole sign-off run")
    args = parser.parse_args()
    failures = []
    for path in args.reports:
        check(path, failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL margins" if failures else "PASS margins")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
