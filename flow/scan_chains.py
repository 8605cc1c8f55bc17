#!/usr/bin/env python3
# Scan chain order

import json
import os
import sys


def manhattan(a, b):
    return abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])


def serpentine(units, band):
    """Order units in bands from north to south, alternating west-east and east-west."""
    rows = {}
    for unit in units:
        rows.setdefault(int(-unit["y"] // band), []).append(unit)
    ordered = []
    for index, key in enumerate(sorted(rows)):
        row = sorted(rows[key], key=lambda unit: unit["x"], reverse=bool(index % 2))
        ordered.extend(row)
    return ordered


def main(cells_path, plan_path):
    design = json.load(open(cells_path))
    count = int(os.environ["SCAN_CHAINS"])
    cells = {cell["name"]: cell for cell in design["cells"]}
    print(f"scan chains: {len(cells)} scan flops, {count} chains")

    # Keep each synchronizer's first stage just ahead of its second, so no chain ends on a first stage
    units = []
    paired = set()
    for cell in design["cells"]:
        if cell["first_stage"]:
            follower = cells.get(cell["next"])
            if follower is None:
                sys.exit(f"scan chains: ERROR: first stage {cell['name']} feeds no scan flop")
            units.append({"cells": [cell["name"], follower["name"]], "x": cell["x"], "y": cell["y"],
                          "falling": cell["falling"]})
            paired.add(follower["name"])
    for cell in design["cells"]:
        if not cell["first_stage"] and cell["name"] not in paired:
            units.append({"cells": [cell["name"]], "x": cell["x"], "y": cell["y"], "falling": cell["falling"]})

    # Order the chains by their scan inputs from west to east
    inputs = sorted(design["inputs"], key=lambda port: (port["x"], -port["y"]))
    outputs = {port["chain"]: port for port in design["outputs"]}
    if len(inputs) != count or len(outputs) != count:
        sys.exit(f"scan chains: ERROR: {len(inputs)} scan inputs and {len(outputs)} scan outputs for {count} chains")

    # Share the falling-edge flops out as the heads of the chains
    falling = sorted((unit for unit in units if unit["falling"]), key=lambda unit: (unit["x"], -unit["y"]))
    rising = sorted((unit for unit in units if not unit["falling"]), key=lambda unit: (unit["x"], -unit["y"]))
    heads = [[] for _ in range(count)]
    for index, unit in enumerate(falling):
        heads[index * count // max(len(falling), 1)].append(unit)

    # Cut the rising-edge flops into stripes from west to east, so every chain gets the same length
    total = sum(len(unit["cells"]) for unit in units)
    bodies = [[] for _ in range(count)]
    queue = list(rising)
    for chain in range(count):
        share = round((chain + 1) * total / count) - round(chain * total / count)
        need = share - sum(len(unit["cells"]) for unit in heads[chain])
        while queue and (need > 0 or chain == count - 1):
            unit = queue.pop(0)
            bodies[chain].append(unit)
            need -= len(unit["cells"])

    # Write each chain from its scan input, heads first, then its stripe from north to south
    band = float(os.environ.get("SCAN_BAND", "50"))
    lengths = []
    wire = 0.0
    with open(plan_path, "w") as plan:
        for index, port in enumerate(inputs):
            order = serpentine(heads[index], band) + serpentine(bodies[index], band)
            names = [name for unit in order for name in unit["cells"]]
            previous = port
            for unit in order:
                wire += manhattan(previous, unit)
                previous = unit
            wire += manhattan(previous, outputs[port["chain"]])
            lengths.append(len(names))
            plan.write(f"chain {port['chain']}\n")
            plan.write(f"in {port['net']}\n")
            for name in names:
                plan.write(f"cell {name}\n")
            plan.write(f"out {outputs[port['chain']]['inst']}\n")
            print(f"scan chains: chain {port['chain']} has {len(names)} flops, {len(heads[index])} falling-edge units at its head")
    if sum(lengths) != total:
        sys.exit(f"scan chains: ERROR: {sum(lengths)} flops placed in chains, {total} expected")
    print(f"scan chains: lengths {min(lengths)} to {max(lengths)}, about {wire / 1000:.1f} mm of scan wire")
    print(f"scan chains: wrote {plan_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py CELLS.json PLAN.txt")
    main(sys.argv[1], sys.argv[2])
