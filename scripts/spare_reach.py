#!/usr/bin/env python3
# Spare cell reach

import argparse
import re
import sys

from check_floorplan import Unreadable, read_def, read_lef_sizes

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")


def main():
    parser = argparse.ArgumentParser(description="check that every logic cell has a spare of each type within reach")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="Manhattan reach in um")
    parser.add_argument("--types", nargs="+", required=True, help="spare types that each group holds, such as nand2_1")
    parser.add_argument("--report", help="write each type's worst reach here")
    arguments = parser.parse_args()

    # Read the layout and the cell sizes
    try:
        masters = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"spare reach: ERROR: {error}")
        return 2
    print(f"spare reach: read {arguments.def_file}")

    # Sort the cells into spares by group and type, and logic
    groups = {}
    logic = []
    for name, component in design["components"].items():
        size = masters.get(component["master"])
        if size is None or component["x"] is None:
            print(f"spare reach: ERROR: {name} ({component['master']}) has no size or place")
            return 2
        if size[2] != "CORE":
            continue
        width, height = (size[1], size[0]) if component["orient"] in ("E", "W", "FE", "FW") else size[:2]
        center = (component["x"] + width / 2, component["y"] + height / 2)
        match = SPARE.match(name.replace("\\", ""))
        if match:
            group = groups.setdefault(int(match.group(1)), {"cells": []})
            group["cells"].append((match.group(2), center))
        elif not NOT_LOGIC.match(component["master"]):
            logic.append((name, center))
    if not groups or not logic:
        print(f"spare reach: ERROR: {len(groups)} spare groups and {len(logic)} logic cells found")
        return 2
    print(f"spare reach: {len(logic)} logic cells, {len(groups)} spare groups")

    # Note each group's middle and how far its cells lie from it
    for number, group in sorted(groups.items()):
        xs = [center[0] for _, center in group["cells"]]
        ys = [center[1] for _, center in group["cells"]]
        group["center"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        group["radius"] = max(abs(x - group["center"][0]) + abs(y - group["center"][1]) for x, y in zip(xs, ys))
        missing = [kind for kind in arguments.types if kind not in {kind for kind, _ in group["cells"]}]
        if missing:
            print(f"spare reach: group {number} lacks {', '.join(missing)}")
    widest = max(group["radius"] for group in groups.values())

    # For each logic cell, find the nearest spare of each type among the groups that can hold it: a group whose middle
    # lies further than the nearest middle plus twice the widest group holds no nearer spare
    worst = {kind: (0.0, None, None) for kind in arguments.types}
    for name, (x, y) in logic:
        distances = [(abs(x - group["center"][0]) + abs(y - group["center"][1]), number) for number, group in groups.items()]
        nearest = min(distance for distance, _ in distances)
        candidates = [number for distance, number in distances if distance <= nearest + 2 * widest]
        for kind in arguments.types:
            best = None
            for number in candidates:
                for cell_kind, (spare_x, spare_y) in groups[number]["cells"]:
                    if cell_kind == kind:
                        distance = abs(x - spare_x) + abs(y - spare_y)
                        if best is None or distance < best[0]:
                            best = (distance, number)
            if best is None:
                best = (float("inf"), None)
            if best[0] > worst[kind][0]:
                worst[kind] = (best[0], name, best[1])

    # Report each type's worst reach against the limit
    failed = 0
    lines = []
    for kind in arguments.types:
        distance, name, number = worst[kind]
        verdict = "PASS" if distance <= arguments.limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"spare reach: {verdict}: {kind}: worst {distance:.1f} um, from {name} to group {number}")
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    print(f"spare reach: {len(arguments.types) - failed} of {len(arguments.types)} types within "
          f"{arguments.limit:.0f} um of every logic cell")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
