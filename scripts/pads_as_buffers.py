#!/usr/bin/env python3
# Signal pads as buffers for equivalence checking

import argparse
import re
import sys

INPUT_PADS = ("sg13g2_IOPadIn",)
OUTPUT_PADS = ("sg13g2_IOPadOut4mA", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")

INSTANCE = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    counts = {"input": 0, "output": 0}

    # Replace each signal pad by an assignment
    def replace(match):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        pins = {pin: net for pin, net in PIN.findall(body)}
        if cell in INPUT_PADS:
            counts["input"] += 1
            return f"  assign {pins['p2c']} = {pins['pad']} ;"
        if cell in OUTPUT_PADS:
            counts["output"] += 1
            return f"  assign {pins['pad']} = {pins['c2p']} ;"
        sys.exit(f"pads_as_buffers: {name} is a {cell}, which carries a signal this script does not know")

    text = INSTANCE.sub(lambda match: replace(match) if "p2c" in match.group(3) or "c2p" in match.group(3) else match.group(0), text)

    # Check that every signal pad was found
    if counts["input"] == 0 or counts["output"] == 0:
        sys.exit(f"pads_as_buffers: found {counts['input']} input and {counts['output']} output pads in {arguments.netlist}")
    open(arguments.output, "w").write(text)
    print(f"pads_as_buffers: {counts['input']} input and {counts['output']} output pads replaced in {arguments.output}")


if __name__ == "__main__":
    main()
