#!/usr/bin/env python3
# Netlist copy with one instance model swapped

import argparse
import re
import sys


def swap(text, instance, module):
    """Give one instance of a flat netlist another module, and return the new text and the old module."""
    name = re.escape(instance)
    pattern = re.compile(rf"^(\s*)(\S+)(\s+)(\\{name}\s|{name}\s*\()", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise ValueError(f"{len(found)} instances named {instance}")
    master = found[0][1]
    text = pattern.sub(lambda match: f"{match.group(1)}{module}{match.group(3)}{match.group(4)}", text)
    return text, master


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
    try:
        text, master = swap(text, args.instance, args.module)
    except ValueError as error:
        print(f"swap model: ERROR: {error} in {args.netlist}")
        return 1
    try:
        open(args.output, "w").write(text)
    except OSError as error:
        print(f"swap model: ERROR: {error}")
        return 2
    print(f"swap model: {args.instance} changed from {master} to {args.module} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
