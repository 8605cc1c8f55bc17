#!/usr/bin/env python3
# Metal-only change mapped onto spare cells

import argparse
import csv
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from check_floorplan import Unreadable, read_def  # noqa: E402
from spare_list import read_pin_directions  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_file, lefs):
        design = read_def(def_file)
        self.directions = read_pin_directions(lefs)
        self.cells = {plain(name): value for name, value in design["components"].items()}
        self.pin_net = {}
        self.net_pins = {}
        for net, pins in design["nets"].items():
            net = plain(net)
            members = []
            for instance, pin in pins:
                instance = plain(instance)
                if instance in self.cells or instance == "PIN":
                    members.append((instance, pin))
                    self.pin_net[(instance, pin)] = net
            self.net_pins[net] = members

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.directions.get(self.cells[instance]["master"], {}).get(pin, "UNKNOWN")

    def driver(self, net):
        drivers = [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                   if self.direction(instance, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                if self.direction(instance, pin) != "OUTPUT"]

    def place(self, instance):
        cell = self.cells[instance]
        return cell["x"], cell["y"]


def fail(message):
    print(f"metal map: ERROR: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="map a gate change onto the nearest free spare cells")
    parser.add_argument("--change", required=True, help="the change, as gates and pin moves on the base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the base layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="the base layout's spare list")
    parser.add_argument("--prefer", default="", help="cells whose nearby groups come first, as a glob")
    parser.add_argument("--prefer-reach", type=float, default=250.0, help="how near a preferred group lies (um)")
    parser.add_argument("--load-limit", type=int, required=True, help="the most loads that a tapped net may have")
    parser.add_argument("--output", required=True, help="the edit, one pin connection a row")
    parser.add_argument("--report", required=True, help="the spares chosen and each tapped net's loads")
    arguments = parser.parse_args()

    # Read the change, the layout and the spare list
    change = json.load(open(arguments.change))
    try:
        layout = Layout(arguments.def_file, arguments.lef)
    except Unreadable as error:
        fail(str(error))
    with open(arguments.spares) as file:
        rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
    listed = {row["name"] for row in rows}
    if not listed:
        fail(f"{arguments.spares} lists no spares")
    print(f"metal map: read {arguments.def_file}, {len(layout.cells)} cells, {len(listed)} listed spares")

    # Check that the base netlist is the one that the change was written against
    for expected in change["expect"]:
        instance = expected["instance"]
        if instance not in layout.cells:
            fail(f"the base layout has no cell {instance}")
        if layout.cells[instance]["master"] != expected["master"]:
            fail(f"{instance} is a {layout.cells[instance]['master']}, not a {expected['master']}")
        for pin, net in expected["pins"].items():
            if layout.pin_net.get((instance, pin)) != net:
                fail(f"{instance}/{pin} is on {layout.pin_net.get((instance, pin))}, not on {net}")
    for move in change["moves"]:
        if layout.pin_net.get((move["instance"], move["pin"])) != move["from"]:
            fail(f"{move['instance']}/{move['pin']} is not on {move['from']}")
    print(f"metal map: the base netlist matches the change's {len(change['expect'])} expected cells")

    # Find the free spares: every input on a tie cell, every output open
    def is_free(name):
        if name not in listed or name not in layout.cells:
            return False
        master = layout.cells[name]["master"]
        for pin, direction in layout.directions[master].items():
            net = layout.pin_net.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and layout.loads(net):
                    return False
                continue
            driver = layout.driver(net) if net else None
            if driver is None or not TIE.match(layout.cells[driver[0]]["master"]):
                return False
        return True

    free = {}
    for name in sorted(listed):
        if is_free(name):
            free.setdefault(layout.cells[name]["master"], []).append(name)
    print("metal map: free spares " + ", ".join(f"{master} {len(names)}" for master, names in sorted(free.items())))

    # Rank the groups near the preferred cells first
    preferred_groups = set()
    if arguments.prefer:
        chosen = [name for name in layout.cells if fnmatch.fnmatchcase(name, arguments.prefer)]
        if not chosen:
            fail(f"no cell matches {arguments.prefer}")
        xs = sorted(layout.place(name)[0] for name in chosen)
        ys = sorted(layout.place(name)[1] for name in chosen)
        centre = (xs[len(xs) // 2], ys[len(ys) // 2])
        for names in free.values():
            for name in names:
                x, y = layout.place(name)
                if abs(x - centre[0]) + abs(y - centre[1]) <= arguments.prefer_reach:
                    preferred_groups.add(SPARE.match(name).group(1))
        print(f"metal map: {len(chosen)} cells match {arguments.prefer}, centre ({centre[0]:.1f}, {centre[1]:.1f}) um, "
              f"groups within {arguments.prefer_reach:.0f} um: {', '.join(sorted(preferred_groups, key=int)) or 'none'}")

    # Count the loads that each net will have after the edit
    added = {}
    removed = {}
    for gate in change["gates"]:
        for net in gate["inputs"].values():
            added[net] = added.get(net, 0) + 1
    for move in change["moves"]:
        added[move["to"]] = added.get(move["to"], 0) + 1
        removed[move["from"]] = removed.get(move["from"], 0) + 1

    # Choose the nearest free spare for each gate, from the cells that it will connect
    edit = []
    report = []
    used = set()
    for gate in change["gates"]:
        master = gate["type"]
        connected = []
        for net in gate["inputs"].values():
            driver = layout.driver(net)
            if driver is None or driver[0] == "PIN":
                fail(f"{net} has no single cell driver")
            connected.append(driver[0])
        for move in change["moves"]:
            if move["to"] == gate["output"]["net"]:
                connected.append(move["instance"])
        points = [layout.place(name) for name in connected]

        def distance(name):
            x, y = layout.place(name)
            return sum(abs(x - px) + abs(y - py) for px, py in points)

        candidates = [name for name in free.get(master, []) if name not in used]
        if not candidates:
            fail(f"no free spare {master} is left")
        near = [name for name in candidates if SPARE.match(name).group(1) in preferred_groups]
        spare = min(near or candidates, key=distance)
        used.add(spare)
        reach = max(abs(layout.place(spare)[0] - px) + abs(layout.place(spare)[1] - py) for px, py in points)
        x, y = layout.place(spare)
        print(f"metal map: {gate['name']} ({master}) on {spare} at ({x:.1f}, {y:.1f}) um, farthest connected cell "
              f"{reach:.1f} um")
        report.append(f"gate {gate['name']} {master} spare {spare} x {x:.2f} y {y:.2f} farthest {reach:.1f} um "
                      f"group {'preferred' if near else 'nearest'}")
        for pin, net in gate["inputs"].items():
            edit.append((spare, pin, net))
        edit.append((spare, gate["output"]["pin"], gate["output"]["net"]))
    for move in change["moves"]:
        edit.append((move["instance"], move["pin"], move["to"]))

    # Report the tapped nets' loads and stop above the limit
    over = []
    for net, count in sorted(added.items()):
        before = len(layout.loads(net)) if net in layout.net_pins else 0
        after = before + count - removed.get(net, 0)
        print(f"metal map: {net} has {before} loads, {after} after the edit")
        report.append(f"net {net} loads {before} after {after}")
        if after > arguments.load_limit:
            over.append(net)
    for net, count in sorted(removed.items()):
        if net not in added:
            before = len(layout.loads(net))
            print(f"metal map: {net} has {before} loads, {before - count} after the edit")
            report.append(f"net {net} loads {before} after {before - count}")
    if over:
        fail(f"{', '.join(over)} would have more than {arguments.load_limit} loads: tap a lighter node of the tree "
             f"or branch through a spare buffer")

    # Write the edit and the report
    with open(arguments.output, "w") as file:
        file.write(f"# Generated by eco/metal_map.py from {arguments.change}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["instance", "pin", "net"])
        writer.writerows(edit)
    with open(arguments.report, "w") as file:
        file.write(f"# Generated by eco/metal_map.py from {arguments.change}\n")
        file.write("\n".join(report) + "\n")
    print(f"metal map: wrote {len(edit)} pin connections to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
