#!/usr/bin/env python3
# Spare cell reach

import argparse
import re
import sys

from check_floorplan import Unreadable, read_def, read_lef_sizes
from spare_list import pin_state, read_pin_directions

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")


def is_free(name, master, design, directions):
    """Tell whether a spare still has every input on a tie of its group and every output open."""
    connections = (design["components"], directions, design["nets"], design["pin_net"])
    return not any(pin_state(name, pin, direction, connections)[1]
                   for pin, direction in directions[master].items())


def read_layout(def_file, masters, directions):
    """Sort the cells into spares by group and type, and logic; with directions, keep only the free spares."""
    design = read_def(def_file)
    print(f"spare reach: read {def_file}")
    if directions is not None:
        design["nets"] = {net: [(instance, pin) for instance, pin in pins
                                if instance in design["components"] or instance == "PIN"]
                          for net, pins in design["nets"].items()}
        design["pin_net"] = {entry: net for net, pins in design["nets"].items() for entry in pins}
    groups = {}
    logic = []
    used = []
    for name, component in design["components"].items():
        size = masters.get(component["master"])
        if size is None or component["x"] is None:
            raise Unreadable(f"{name} ({component['master']}) has no size or place")
        if size[2] != "CORE":
            continue
        width, height = (size[1], size[0]) if component["orient"] in ("E", "W", "FE", "FW") else size[:2]
        center = (component["x"] + width / 2, component["y"] + height / 2)
        match = SPARE.match(name.replace("\\", ""))
        if match:
            group = groups.setdefault(int(match.group(1)), {"cells": [], "free": []})
            group["cells"].append((match.group(2), center))
            if directions is None:
                group["free"].append((match.group(2), center))
            elif component["master"] not in directions:
                raise Unreadable(f"{name}: no LEF view of {component['master']}")
            elif is_free(name, component["master"], design, directions):
                group["free"].append((match.group(2), center))
            else:
                used.append(name)
                logic.append((name, center))
        elif not NOT_LOGIC.match(component["master"]):
            logic.append((name, center))
    return groups, logic, used


def worst_reach(groups, logic, types, free_only):
    """Return each type's worst distance from a logic cell to its nearest spare, with the cell and the group."""
    label = "free " if free_only else ""

    # Note each group's middle and how far its cells lie from it
    for number, group in sorted(groups.items()):
        xs = [center[0] for _, center in group["cells"]]
        ys = [center[1] for _, center in group["cells"]]
        group["center"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        group["radius"] = max(abs(x - group["center"][0]) + abs(y - group["center"][1]) for x, y in zip(xs, ys))
        missing = [kind for kind in types if kind not in {kind for kind, _ in group["free"]}]
        if missing:
            print(f"spare reach: group {number} lacks {label}{', '.join(missing)}")
    widest = max(group["radius"] for group in groups.values())

    # For each logic cell, find the nearest spare of each type in the groups that hold it, nearest middle first: a group
    # whose middle lies further than the nearest such middle plus twice the widest group holds no nearer spare
    holding = {}
    for number, group in groups.items():
        for kind, center in group["free"]:
            holding.setdefault(number, {}).setdefault(kind, []).append(center)
    worst = {kind: (0.0, None, None) for kind in types}
    for name, (x, y) in logic:
        distances = sorted((abs(x - group["center"][0]) + abs(y - group["center"][1]), number)
                           for number, group in groups.items())
        for kind in types:
            best = None
            nearest = None
            for distance, number in distances:
                if kind not in holding.get(number, {}):
                    continue
                if nearest is None:
                    nearest = distance
                elif distance > nearest + 2 * widest:
                    break
                for spare_x, spare_y in holding[number][kind]:
                    reach = abs(x - spare_x) + abs(y - spare_y)
                    if best is None or reach < best[0]:
                        best = (reach, number)
            if best is None:
                best = (float("inf"), None)
            if best[0] > worst[kind][0]:
                worst[kind] = (best[0], name, best[1])
    return worst


def main():
    parser = argparse.ArgumentParser(description="check that every logic cell has a spare of each type within reach")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True, help="Manhattan reach in um")
    parser.add_argument("--types", nargs="+", required=True, help="spare types that each group holds, such as nand2_1")
    parser.add_argument("--report", help="write each type's worst reach here")
    parser.add_argument("--free", action="store_true",
                        help="count only the free spares, whose inputs are on their group's ties and outputs open; "
                             "a used spare counts as logic")
    parser.add_argument("--before", help="an earlier layout whose worst reach is shown beside each type's")
    arguments = parser.parse_args()

    # Read the layout and the cell sizes
    try:
        masters = read_lef_sizes(arguments.lef)
        directions = read_pin_directions(arguments.lef) if arguments.free else None
        groups, logic, used = read_layout(arguments.def_file, masters, directions)
        before = read_layout(arguments.before, masters, directions) if arguments.before else None
    except Unreadable as error:
        print(f"spare reach: ERROR: {error}")
        return 2
    if not groups or not logic:
        print(f"spare reach: ERROR: {len(groups)} spare groups and {len(logic)} logic cells found")
        return 2
    print(f"spare reach: {len(logic)} logic cells, {len(groups)} spare groups")
    if arguments.free:
        spares = sum(len(group["cells"]) for group in groups.values())
        print(f"spare reach: {spares - len(used)} free spares counted, {len(used)} used "
              f"{'spare' if len(used) == 1 else 'spares'} counted as logic"
              + (f" ({', '.join(sorted(used)[:8])}{', ...' if len(used) > 8 else ''})" if used else ""))
    worst = worst_reach(groups, logic, arguments.types, arguments.free)
    if before is not None:
        if not before[0] or not before[1]:
            print(f"spare reach: ERROR: {arguments.before} holds no spare group or no logic cell")
            return 2
        print(f"spare reach: before, in {arguments.before}: {len(before[1])} logic cells, {len(before[0])} spare "
              f"groups, {len(before[2])} used spares")
        worst_before = worst_reach(*before[:2], arguments.types, arguments.free)

    # Report each type's worst reach against the limit
    failed = []
    lines = []
    for kind in arguments.types:
        distance, name, number = worst[kind]
        verdict = "PASS" if distance <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            failed.append(kind)
        earlier = f" (before {worst_before[kind][0]:.1f} um)" if before is not None else ""
        if arguments.free and number is None and name is not None:
            lines.append(f"spare reach: {verdict}: {kind}: no {'free ' if arguments.free else ''}spare left{earlier}")
        else:
            lines.append(f"spare reach: {verdict}: {kind}: worst {distance:.1f} um{earlier}, from {name} to group "
                         f"{number}")
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    print(f"spare reach: {len(arguments.types) - len(failed)} of {len(arguments.types)} types within "
          f"{arguments.limit:.0f} um of every logic cell" + (", counting free spares only" if arguments.free else ""))
    if arguments.free:
        print(f"spare reach: {'FAIL' if failed else 'PASS'}: "
              + (f"beyond {arguments.limit:.0f} um: {', '.join(failed)}" if failed
                 else f"every type within {arguments.limit:.0f} um"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
