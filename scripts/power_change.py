#!/usr/bin/env python3
# Power ratios against an earlier release

import argparse
import collections
import csv
import re
import sys


def read_totals(path):
    """Sum the core instances' power of the power check's table by corner and load, in mW."""
    totals = collections.defaultdict(float)
    try:
        with open(path, newline="") as table:
            rows = csv.DictReader(table)
            missing = {"corner", "run", "power_mw"} - set(rows.fieldnames or [])
            if missing:
                raise SystemExit(f"power change: ERROR: {path} has no column {', '.join(sorted(missing))}")
            for row in rows:
                totals[row["corner"], row["run"]] += float(row["power_mw"])
    except OSError as error:
        raise SystemExit(f"power change: ERROR: cannot read {path}: {error}")
    except ValueError as error:
        raise SystemExit(f"power change: ERROR: {path} holds a value that is no number: {error}")
    return totals


def main():
    parser = argparse.ArgumentParser(description="compare the idle and partial-load ratios of the power check with an "
                                                 "earlier release's")
    parser.add_argument("instances", help="instances.csv of the power check's report")
    parser.add_argument("--reference", nargs="+", required=True, metavar="CORNER:LOAD=PERCENT",
                        help="the earlier release's ratios, such as slow:partial=49.8")
    parser.add_argument("--tolerance", type=float, default=0.1, help="points")
    arguments = parser.parse_args()

    totals = read_totals(arguments.instances)
    failures = 0
    for word in arguments.reference:
        match = re.fullmatch(r"(\w+):(idle|partial)=([0-9.]+)", word)
        if not match:
            print(f"power change: ERROR: a reference is CORNER:LOAD=PERCENT, not {word}")
            return 2
        corner, load, reference = match.group(1), match.group(2), float(match.group(3))
        full = totals.get((corner, "full"), 0.0)
        if (corner, load) not in totals or full <= 0.0:
            print(f"power change: FAIL: {corner}: no {load} or full-load power in {arguments.instances}")
            failures += 1
            continue
        ratio = 100.0 * totals[corner, load] / full
        result = "PASS" if abs(ratio - reference) <= arguments.tolerance + 1e-9 else "FAIL"
        failures += result == "FAIL"
        print(f"power change: {result}: {corner}: {load} {ratio:.2f}% of full load ({totals[corner, load]:.3f} of "
              f"{full:.3f} mW), earlier {reference:.1f}%, difference {ratio - reference:+.2f} points, "
              f"tolerance {arguments.tolerance:g}")
    print(f"power change: {'PASS' if failures == 0 else 'FAIL'}: {len(arguments.reference) - failures} of "
          f"{len(arguments.reference)} ratios within {arguments.tolerance:g} points of the earlier release's")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
