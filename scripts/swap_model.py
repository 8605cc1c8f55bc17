#!/usr/bin/env python3
# Netlist copy with one instance model swapped

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist, giving one instance another module.")
    parser.add_argument("netlist", help="flat Verilog netlist")
    parser.add_argument("instance", help="instance name, without escapes")
    parser.add_argument("module", help="module that the instance takes in the copy")
    parser.add_argument("output", help="netlist copy to write")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"swap model: ERROR: {error}")
        return 2

    # Match the instance under its escaped or plain name
    name = re.escape(args.instance)
    pattern = re.compile(rf"^(\s*)(\S+)(\s+)(\\{name}\s|{name}\s*\()", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"swap model: ERROR: {len(found)} instances named {args.instance} in {args.netlist}")
        return 1
    master = found[0][1]
    text = pattern.sub(lambda match: f"{match.group(1)}{args.module}{match.group(3)}{match.group(4)}", text)
    try:
        open(args.output, "w").write(text)
    except OSError as error:
        print(f"swap model: ERROR: {error}")
        return 2
    print(f"swap model: {args.instance} changed from {master} to {args.module} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
