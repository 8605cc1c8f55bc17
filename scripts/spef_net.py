#!/usr/bin/env python3
# Capacitance of one net in a SPEF

import argparse
import re
import sys


def read_net(path, net):
    """Return the net's total capacitance and its coupling to each other net, in the SPEF's units."""
    names = {}
    units = None
    total = None
    coupling = {}
    inside = False
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                units = " ".join(words[1:])
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2 and total is None \
                    and not inside:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                inside = name == net
                if inside:
                    total = float(words[2])
                section = None
            elif inside and words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif inside and words[0] == "*END":
                return units, total, coupling
            elif inside and section == "*CAP" and len(words) == 4:
                ends = [names.get(word.split(":")[0], word.split(":")[0]) for word in words[1:3]]
                other = ends[1] if ends[0] == net else ends[0]
                coupling[other] = coupling.get(other, 0.0) + float(words[3])
    if total is None:
        raise SystemExit(f"spef net: ERROR: {path} has no net {net}")
    raise SystemExit(f"spef net: ERROR: the net {net} in {path} has no *END")


def main():
    parser = argparse.ArgumentParser(description="print a net's capacitance and its coupling to other nets")
    parser.add_argument("spef")
    parser.add_argument("net")
    parser.add_argument("--top", type=int, default=5, help="coupled nets to print")
    arguments = parser.parse_args()
    units, total, coupling = read_net(arguments.spef, arguments.net)
    print(f"spef net: {arguments.spef}: {arguments.net} total {total:.6g} ({units}), coupling to "
          f"{len(coupling)} nets {sum(coupling.values()):.6g}")
    for other, value in sorted(coupling.items(), key=lambda item: -item[1])[:arguments.top]:
        print(f"spef net:   {other} {value:.6g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
