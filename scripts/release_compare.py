#!/usr/bin/env python3
# Rebuilt release against its record

import argparse
import csv
import hashlib
import sys

from gds_digest import digest as gds_digest


def main():
    parser = argparse.ArgumentParser(description="compare a rebuilt release's DEF and GDS with the recorded digests")
    parser.add_argument("--record", required=True, help="the table of recorded digests")
    parser.add_argument("--release", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    # Read the release's rows of the record
    try:
        rows = [row for row in csv.DictReader(open(arguments.record)) if row["release"] == arguments.release]
    except (OSError, KeyError, csv.Error) as error:
        print(f"release compare: ERROR: cannot read {arguments.record}: {error}")
        return 2
    expected = {row["view"]: row["digest"] for row in rows}
    if set(expected) != {"def", "gds"}:
        print(f"release compare: ERROR: {arguments.record} holds views {sorted(expected)} for release {arguments.release}, "
              "not def and gds")
        return 2

    # Digest the DEF as it is, and the GDS with its timestamps cleared
    try:
        found = {"def": hashlib.sha256(open(arguments.def_file, "rb").read()).hexdigest()}
        print(f"release compare: {arguments.def_file} read")
        found["gds"] = gds_digest(arguments.gds)[0]
        print(f"release compare: {arguments.gds} read, timestamps cleared")
    except (OSError, ValueError) as error:
        print(f"release compare: ERROR: {error}")
        return 2

    # Compare each view with its record
    failed = 0
    for view, path in (("def", arguments.def_file), ("gds", arguments.gds)):
        same = found[view] == expected[view]
        failed += not same
        print(f"release compare: {'PASS' if same else 'FAIL'}: release {arguments.release} {view} {path}: "
              f"{found[view][:16]}, recorded {expected[view][:16]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
