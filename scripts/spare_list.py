#!/usr/bin/env python3
# Spare cell list

import argparse
import collections
import csv
import re
import sys

from check_floorplan import Unreadable, read_def, read_lef_sizes

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
TIE_LEVELS = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def read_pin_directions(paths):
    """Return {master: {pin: direction}} for signal pins, from the LEF files."""
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "UNKNOWN"
            directions[macro.group(1)] = pins
    return directions


def main():
    parser = argparse.ArgumentParser(description="list the spare cells with their pins, and check how they are tied")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fanout-limit", type=int, required=True)
    parser.add_argument("--output", required=True, help="the list to write, one row a pin")
    arguments = parser.parse_args()

    # Read the layout and the cells' pins
    try:
        sizes = read_lef_sizes(arguments.lef)
        directions = read_pin_directions(arguments.lef)
        design = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"spare list: ERROR: {error}")
        return 2
    print(f"spare list: read {arguments.def_file}")
    components = design["components"]
    # Keep the nets' connections, which the reader takes together with routing points
    nets = {net: [(instance, pin) for instance, pin in pins if instance in components or instance == "PIN"]
            for net, pins in design["nets"].items()}
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    # Check each spare's pins: every input on a tie of its own group, every output free
    spares = {name: SPARE.match(name.replace("\\", "")) for name in components}
    spares = {name: match for name, match in spares.items() if match}
    if not spares:
        print("spare list: ERROR: the layout holds no spare cell")
        return 2
    problems = []
    rows = []
    counts = collections.Counter()
    for name in sorted(spares, key=lambda name: (int(spares[name].group(1)), name)):
        group = spares[name].group(1)
        component = components[name]
        master = component["master"]
        if master not in directions or master not in sizes:
            problems.append(f"{name}: no LEF view of {master}")
            continue
        width, height, _ = sizes[master]
        x = component["x"] + width / 2
        y = component["y"] + height / 2
        counts[master] += 1
        for pin, direction in sorted(directions[master].items()):
            net = pin_net.get((name, pin))
            others = [entry for entry in nets.get(net, []) if entry != (name, pin)] if net else []
            if direction == "INPUT":
                drivers = [(instance, driver_pin) for instance, driver_pin in others
                           if directions.get(components.get(instance, {}).get("master"), {}).get(driver_pin) == "OUTPUT"]
                if not net or len(drivers) != 1:
                    problems.append(f"{name}/{pin} floats (net {net})")
                    connection = "floating"
                else:
                    tie, tie_pin = drivers[0]
                    tie_master = components[tie]["master"]
                    level = TIE_LEVELS.get(tie_master)
                    tie_match = SPARE.match(tie.replace("\\", ""))
                    if level is None:
                        problems.append(f"{name}/{pin} is driven by {tie} ({tie_master}), no tie cell")
                    elif not tie_match or tie_match.group(1) != group:
                        problems.append(f"{name}/{pin} is tied by {tie}, outside group {group}")
                    connection = f"{tie}/{tie_pin} ({level if level else '?'})"
            else:
                connected = [entry for entry in others]
                if connected and SPARE.match(name.replace("\\", "")).group(2).startswith("tie"):
                    loads = [entry for entry in connected if not SPARE.match(entry[0].replace("\\", ""))
                             or SPARE.match(entry[0].replace("\\", "")).group(1) != group]
                    if loads:
                        problems.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}, outside its group")
                    if len(connected) > arguments.fanout_limit:
                        problems.append(f"{name}/{pin} drives {len(connected)} pins, over the limit of "
                                        f"{arguments.fanout_limit}")
                    connection = f"{len(connected)} spare inputs"
                elif connected:
                    problems.append(f"{name}/{pin} drives {connected[0][0]}/{connected[0][1]}")
                    connection = f"net {net}"
                else:
                    connection = "open"
            rows.append([name, master, group, f"{x:.2f}", f"{y:.2f}", pin, direction.lower(), connection])

    # Write the list
    with open(arguments.output, "w", newline="") as file:
        file.write(f"# Generated by scripts/spare_list.py from {arguments.def_file}\n")
        writer = csv.writer(file)
        writer.writerow(["name", "type", "group", "x_um", "y_um", "pin", "direction", "connection"])
        writer.writerows(rows)
    groups = len({match.group(1) for match in spares.values()})
    print(f"spare list: {len(spares)} spare cells in {groups} groups, {len(rows)} pins, written to {arguments.output}")
    for master, count in sorted(counts.items()):
        print(f"spare list: {count:5d} {master}")

    # Judge the ties
    for problem in problems[:20]:
        print(f"spare list: {problem}")
    if len(problems) > 20:
        print(f"spare list: {len(problems) - 20} more problems")
    verdict = "PASS" if not problems else "FAIL"
    print(f"spare list: {verdict}: {len(problems)} floating inputs, driven outputs or ties out of bounds")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
