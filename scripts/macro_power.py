#!/usr/bin/env python3
# Added SRAM power for the sign-off configuration

import argparse
import collections
import csv
import pathlib
import sys
import tomllib


def read_rows(path):
    try:
        with open(path) as table:
            return list(csv.DictReader(table))
    except OSError as error:
        sys.exit(f"macro power: ERROR: {error}")


def main():
    parser = argparse.ArgumentParser(description="The SRAM power that the sign-off configuration adds to each macro, "
                                                 "from the power check's report")
    parser.add_argument("--report", required=True, help="folder of the power check's reports")
    parser.add_argument("--config", required=True, help="sign-off configuration, whose values are shown beside")
    parser.add_argument("--corner", default="typical", help="corner of the sign-off command's power")
    parser.add_argument("--run", default="full", help="the power check's run of the workload")
    args = parser.parse_args()
    report = pathlib.Path(args.report)

    # Take the span of the workload, which must be its windows as in the configuration
    spans = {row["run"]: row for row in read_rows(report / "spans.csv")}
    span = spans.get(args.run)
    if span is None or span["taken_over"] != "windows":
        sys.exit(f"macro power: ERROR: {report / 'spans.csv'} does not give the {args.run} run over its windows")
    print(f"macro power: {args.run} run from {span['from_ns']} to {span['to_ns']} ns, {span['windows']} windows, "
          f"{args.corner} corner, from {report}")

    # Average the counted power less the timer's over each macro's instances
    added = collections.defaultdict(list)
    for row in read_rows(report / "sram.csv"):
        if row["corner"] == args.corner and row["run"] == args.run:
            difference = float(row["counted_mw"]) - float(row["timer_mw"])
            added[row["master"]].append((row["instance"], float(row["counted_mw"]), float(row["timer_mw"]),
                                         difference))
    if not added:
        sys.exit(f"macro power: ERROR: {report / 'sram.csv'} has no SRAM of the {args.run} run at {args.corner}")
    try:
        current = tomllib.loads(pathlib.Path(args.config).read_text()).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"macro power: ERROR: {args.config}: {error}")

    for master, instances in sorted(added.items()):
        counted = sum(entry[1] for entry in instances)
        timer = sum(entry[2] for entry in instances)
        low = min(entry[3] for entry in instances)
        high = max(entry[3] for entry in instances)
        print(f"macro power: {master}: {len(instances)} instances, counted {counted:.3f} mW against the timer's "
              f"{timer:.3f} mW, {low:.3f} to {high:.3f} mW added per instance, now "
              f"{current.get(master, 'not set')}")
    print("macro power: the power table's lines")
    for master, instances in sorted(added.items()):
        print(f"macro_mw.{master} = {sum(entry[3] for entry in instances) / len(instances):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
