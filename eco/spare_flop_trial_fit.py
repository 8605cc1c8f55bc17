#!/usr/bin/env python3
# Where each way of clocking a spare flop fits

import argparse
import sys


def read_summary(path, needed=("window_low", "window_high", "flop_arrival", "way")):
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            figures[name] = value
    for name in needed:
        if figures.get(name, "none") == "none":
            sys.exit(f"trial fit: {path} has no {name}")
    return figures


def read_sinks(path):
    arrivals = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            pin, arrival, net = line.split()
            arrivals[pin] = float(arrival)
            nets[pin] = net
    if not arrivals:
        sys.exit(f"trial fit: {path} lists no sinks")
    return arrivals, nets


def read_tree(path):
    nets = []
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare":
                spares[fields[1]] = (float(fields[2]), float(fields[3]))
                continue
            name, kind, above, loads, driver_arrival, sink_min, sink_max, places = fields
            points = [tuple(float(value) for value in place.split(":")) for place in places.split()]
            nets.append({"name": name, "kind": kind, "above": above, "loads": int(loads),
                         "driver": float(driver_arrival), "sink_max": None if sink_max == "-" else float(sink_max),
                         "points": points})
    if not nets or not spares:
        sys.exit(f"trial fit: {path} lists no tree nets or no spares")
    return nets, spares


def distance(point, net):
    return min(abs(point[0] - x) + abs(point[1] - y) for x, y in net["points"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree", help="release 1.3's tree and spares, from the measurement")
    parser.add_argument("--leaf", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="release 1.3's and the leaf way's figures")
    parser.add_argument("--gate", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="release 1.3's and the gate way's figures")
    parser.add_argument("--sinks", nargs=3, required=True, metavar=("BEFORE", "LEAF", "GATE"),
                        help="each sink's arrival in release 1.3 and in each way")
    parser.add_argument("--reach", type=float, required=True, help="um from a spare to the net it taps")
    parser.add_argument("--load-limit", type=int, required=True)
    parser.add_argument("--die", type=float, default=2560.0)
    parser.add_argument("--cell", type=float, default=320.0)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    nets, spares = read_tree(arguments.tree)
    leaf = read_summary(arguments.leaf[1])
    gate = read_summary(arguments.gate[1])
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    # Compare every sink's arrival with release 1.3's, and count the moves by size and by the leaf that moved most
    before, _ = read_sinks(arguments.sinks[0])
    for way, path in (("leaf", arguments.sinks[1]), ("gate", arguments.sinks[2])):
        after, sink_nets = read_sinks(path)
        if set(after) != set(before):
            sys.exit(f"trial fit: {path} holds other sinks than {arguments.sinks[0]}")
        shifts = {pin: after[pin] - before[pin] for pin in before}
        counts = [sum(1 for shift in shifts.values() if abs(shift) >= step) for step in (0.001, 0.005, 0.020)]
        say(f"trial fit: {way} way: of {len(before)} sinks {counts[0]} moved by 1 ps or more, {counts[1]} by 5 ps, "
            f"{counts[2]} by 20 ps")
        sizes = {}
        for pin in shifts:
            sizes[sink_nets[pin]] = sizes.get(sink_nets[pin], 0) + 1
        worst = {}
        for pin, shift in shifts.items():
            if abs(shift) > abs(worst.get(sink_nets[pin], (0.0, 0))[0]):
                worst[sink_nets[pin]] = (shift, sizes[sink_nets[pin]])
        for net, (shift, count) in sorted(worst.items(), key=lambda item: -abs(item[1][0]))[:6]:
            say(f"trial fit:   {net}: {count} sinks, the most {shift:+.3f} ns")

    # Turn each way's window for the flop into a window on the tapped net's arrival in release 1.3, before the edit
    # loads it
    windows = {}
    for way, names, figures, reference in (("leaf", arguments.leaf, leaf, "the leaf's latest sink"),
                                           ("gate", arguments.gate, gate, "the node's driver")):
        low = float(figures["window_low"])
        high = float(figures["window_high"])
        say(f"trial fit: {way} way: the flop keeps the skew within the limit from {low:.3f} to {high:.3f} ns")
        start = float(read_summary(names[0], ("tap_arrival",))["tap_arrival"])
        offset = float(figures["flop_arrival"]) - start
        windows[way] = (low - offset, high - offset)
        say(f"trial fit: {way} way: the flop arrives at {float(figures['flop_arrival']):.3f} ns, {offset:+.3f} ns from "
            f"{reference} in release 1.3 ({start:.3f} ns), so the tapped net must arrive there from "
            f"{low - offset:.3f} to {high - offset:.3f} ns")

    # Qualify the tree nets: only buffers and inverters above, room for one more load, arrival inside the window
    free = [net for net in nets if net["above"] == "pure" and net["loads"] + 1 <= arguments.load_limit]
    leaves = [net for net in free if net["kind"] == "leaf"
              and windows["leaf"][0] <= net["sink_max"] <= windows["leaf"][1]]
    nodes = [net for net in free if net["kind"] == "node"
             and windows["gate"][0] <= net["driver"] <= windows["gate"][1]]
    all_leaves = [net for net in nets if net["above"] == "pure" and net["kind"] == "leaf"]
    say(f"trial fit: {len(all_leaves)} leaves have only buffers and inverters above them, {len(leaves)} of them with "
        f"room and an arrival inside the leaf way's window")
    for net in sorted(leaves, key=lambda net: net["sink_max"]):
        x, y = net["points"][0]
        say(f"trial fit:   leaf {net['name']} at ({x:.0f}, {y:.0f}) um, {net['loads']} loads, sinks by "
            f"{net['sink_max']:.3f} ns")
    say(f"trial fit: {len(nodes)} nodes with room arrive inside the gate way's window (leaves are never taken)")
    for net in sorted(nodes, key=lambda net: net["driver"]):
        x, y = net["points"][0]
        say(f"trial fit:   node {net['name']} at ({x:.0f}, {y:.0f}) um, {net['loads']} loads, {net['driver']:.3f} ns")

    # Find, for each group, the nearest qualified net within reach for each way
    say(f"trial fit: groups by the nearest qualified net within {arguments.reach:.0f} um")
    fits = {}
    for name in sorted(spares, key=lambda name: int(name.split("_")[1])):
        group = int(name.split("_")[1])
        entry = fits.setdefault(group, {})
        if "sdfrbpq" in name:
            entry["place"] = spares[name]
            candidates = [(distance(spares[name], net), net["name"]) for net in leaves]
            entry["leaf"] = min((item for item in candidates if item[0] <= arguments.reach), default=None)
        else:
            candidates = [(distance(spares[name], net), net["name"]) for net in nodes]
            entry["gate"] = min((item for item in candidates if item[0] <= arguments.reach), default=None)
    for group, entry in sorted(fits.items()):
        x, y = entry["place"]
        leaf_text = f"{entry['leaf'][1]} {entry['leaf'][0]:.0f} um" if entry.get("leaf") else "none"
        gate_text = f"{entry['gate'][1]} {entry['gate'][0]:.0f} um" if entry.get("gate") else "none"
        say(f"trial fit:   group {group:2d} at ({x:4.0f}, {y:4.0f}) um: leaf {leaf_text}; gate {gate_text}")
    both = sum(1 for entry in fits.values() if entry.get("leaf") and entry.get("gate"))
    only_leaf = sum(1 for entry in fits.values() if entry.get("leaf") and not entry.get("gate"))
    only_gate = sum(1 for entry in fits.values() if entry.get("gate") and not entry.get("leaf"))
    neither = len(fits) - both - only_leaf - only_gate
    say(f"trial fit: of {len(fits)} groups, {both} fit both ways, {only_leaf} the leaf way alone, {only_gate} the gate "
        f"way alone, {neither} neither")

    # Draw the die in squares, north up: B both ways, L leaf, G gate, o a group that fits neither, . no group
    columns = int(arguments.die // arguments.cell)
    grid = [["." for _ in range(columns)] for _ in range(columns)]
    rank = {".": 0, "o": 1, "G": 2, "L": 2, "B": 3}
    for entry in fits.values():
        x, y = entry["place"]
        column = min(columns - 1, int(x // arguments.cell))
        row = min(columns - 1, int(y // arguments.cell))
        mark = {(True, True): "B", (True, False): "L", (False, True): "G", (False, False): "o"}[
            (bool(entry.get("leaf")), bool(entry.get("gate")))]
        if rank[mark] > rank[grid[row][column]] or {mark, grid[row][column]} == {"L", "G"}:
            grid[row][column] = "B" if {mark, grid[row][column]} == {"L", "G"} else mark
    say(f"trial fit: map in {arguments.cell:.0f} um squares, north up (B both, L leaf, G gate, o neither, . no group)")
    for row in reversed(range(columns)):
        say("trial fit:   " + " ".join(grid[row]))
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
