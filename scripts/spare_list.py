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



def plain(name):
    return name.replace("\\", "") if name else name


def pin_state(name, pin, direction, design, fanout_limit=None):
    """Return how a spare pin is connected, as the list writes it, and what keeps it from being free."""
    components, directions, nets, pin_net = design
    group = SPARE.match(plain(name)).group(1)
    net = pin_net.get((name, pin))
    others = [entry for entry in nets.get(net, []) if entry != (name, pin)] if net else []
    problems = []
    if direction == "INPUT":
        drivers = [(instance, driver_pin) for instance, driver_pin in others
                   if directions.get(components.get(instance, {}).get("master"), {}).get(driver_pin) == "OUTPUT"]
        if not net or len(drivers) != 1:
            return "floating", [f"{name}/{pin} floats (net {net})"]
        tie, tie_pin = drivers[0]
        tie_master = components[tie]["master"]
        level = TIE_LEVELS.get(tie_master)
        tie_match = SPARE.match(plain(tie))
        if level is None:
            problems.append(f"{name}/{pin} is driven by {tie} ({tie_master}), no tie cell")
        elif not tie_match or tie_match.group(1) != group:
            problems.append(f"{name}/{pin} is tied by {tie}, outside group {group}")
        return f"{tie}/{tie_pin} ({level if level else '?'})", problems
    connected = [entry for entry in others]
    if connected and SPARE.match(plain(name)).group(2).startswith("tie"):
        loads = [entry for entry in connected if not SPARE.match(plain(entry[0]))
                 or SPARE.match(plain(entry[0])).group(1) != group]
        if loads:
            problems.append(f"{name}/{pin} drives {loads[0][0]}/{loads[0][1]}, outside its group")
        if fanout_limit is not None and len(connected) > fanout_limit:
            problems.append(f"{name}/{pin} drives {len(connected)} pins, over the limit of {fanout_limit}")
        return f"{len(connected)} spare inputs", problems
    if connected:
        return f"net {net}", [f"{name}/{pin} drives {connected[0][0]}/{connected[0][1]}"]
    return "open", []


def read_edit(path):
    """Return a revision's edit as [(instance, pin, net)], from its rows instance,pin,net."""
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        raise Unreadable(f"edit {path}: {error}")
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[0] != "instance,pin,net":
        raise Unreadable(f"edit {path}: no header instance,pin,net")
    rows = []
    for row in csv.reader(lines[1:]):
        if len(row) != 3 or not all(row):
            raise Unreadable(f"edit {path}: a row needs instance, pin and net: {','.join(row)}")
        rows.append(tuple(plain(value) for value in row))
    if not rows:
        raise Unreadable(f"edit {path}: no pin connection")
    return rows


def connection_problems(edit, design):
    """Check that each pin of the edit is on the edit's net in the layout, and that a net it joins has a driver."""
    components, directions, nets, pin_net = design
    by_plain = {plain(name): name for name in components}
    problems = []
    for instance, pin, net in edit:
        name = by_plain.get(instance)
        if name is None:
            problems.append(f"the edit names {instance}, which the layout lacks")
            continue
        direction = directions.get(components[name]["master"], {}).get(pin)
        if direction is None:
            problems.append(f"the edit names {instance}/{pin}, which {components[name]['master']} lacks")
            continue
        actual = pin_net.get((name, pin))
        if plain(actual) != net:
            problems.append(f"{instance}/{pin} is on {actual}, not on the edit's {net}")
            continue
        drivers = [entry for entry in nets[actual]
                   if directions.get(components.get(entry[0], {}).get("master"), {}).get(entry[1]) == "OUTPUT"]
        ports = [entry for entry in nets[actual] if entry[0] == "PIN"]
        if direction == "INPUT" and len(drivers) != 1 and not (not drivers and ports):
            problems.append(f"{instance}/{pin} joins {net}, which has {len(drivers)} drivers")
    return problems

def main():
    parser = argparse.ArgumentParser(description="list the spare cells with their pins, and check how they are tied")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fanout-limit", type=int, required=True)
    parser.add_argument("--output", required=True, help="the list to write, one row a pin")
    parser.add_argument("--edit", help="a revision's edit (instance,pin,net): its spares must be used and every other "
                                       "spare free")
    arguments = parser.parse_args()

    # Read the layout, the cells' pins and the revision's edit
    try:
        sizes = read_lef_sizes(arguments.lef)
        directions = read_pin_directions(arguments.lef)
        design = read_def(arguments.def_file)
        edit = read_edit(arguments.edit) if arguments.edit else None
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
    connections = (components, directions, nets, pin_net)

    # Check each spare's pins: every input on a tie of its own group, every output free
    spares = {name: SPARE.match(name.replace("\\", "")) for name in components}
    spares = {name: match for name, match in spares.items() if match}
    if not spares:
        print("spare list: ERROR: the layout holds no spare cell")
        return 2
    listed = {}
    if edit is not None:
        print(f"spare list: read {arguments.edit}, {len(edit)} pin connections")
        for instance, pin, net in edit:
            if SPARE.match(instance):
                listed.setdefault(instance, {})[pin] = net
    problems = []
    rows = []
    counts = collections.Counter()
    free = collections.Counter()
    used = []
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
        edited = listed.get(plain(name), {})
        pins = []
        for pin, direction in sorted(directions[master].items()):
            connection, pin_problems = pin_state(name, pin, direction, connections, arguments.fanout_limit)
            # Name the net that the edit gave the pin, whose check is the edit's own
            if pin in edited and plain(pin_net.get((name, pin))) == edited[pin]:
                connection = f"{'joined' if direction == 'INPUT' else 'drives'} {edited[pin]}"
            else:
                problems += pin_problems
            pins.append((pin, direction, connection))
        if edit is None:
            rows += [[name, master, group, f"{x:.2f}", f"{y:.2f}", pin, direction.lower(), connection]
                     for pin, direction, connection in pins]
            continue

        # Judge the spare's use against the edit: a listed spare must have left its ties, any other must be free
        is_free = not any(pin_state(name, pin, direction, connections)[1] for pin, direction, _ in pins)
        if edited and is_free:
            problems.append(f"{name} is listed in the edit but tied and open in the layout")
        elif edited:
            used.append((name, master, pins))
        elif not is_free:
            problems.append(f"{name} is used, or broken, but the edit does not list it")
        free[master] += is_free
        rows += [[name, master, group, f"{x:.2f}", f"{y:.2f}", pin, direction.lower(), connection,
                  "free" if is_free else "used"] for pin, direction, connection in pins]
    if edit is not None:
        missing = sorted(set(listed) - {plain(name) for name in spares})
        problems += [f"the edit lists {name}, which is no spare of the layout" for name in missing]
        problems += connection_problems(edit, connections)

    # Write the list
    with open(arguments.output, "w", newline="") as file:
        file.write(f"# Generated by scripts/spare_list.py from {arguments.def_file}"
                   + (f" and {arguments.edit}\n" if edit is not None else "\n"))
        writer = csv.writer(file)
        writer.writerow(["name", "type", "group", "x_um", "y_um", "pin", "direction", "connection"]
                        + (["use"] if edit is not None else []))
        writer.writerows(rows)
    groups = len({match.group(1) for match in spares.values()})
    print(f"spare list: {len(spares)} spare cells in {groups} groups, {len(rows)} pins, written to {arguments.output}")
    for master, count in sorted(counts.items()):
        print(f"spare list: {count:5d} {master}" + (f", {free[master]} free" if edit is not None else ""))
    for name, master, pins in used:
        driven = [f"{connection.split()[1]} ({pin})" for pin, direction, connection in pins
                  if connection.startswith("drives ")]
        joined = [f"{connection.split()[1]} ({pin})" for pin, direction, connection in pins
                  if connection.startswith("joined ")]
        print(f"spare list: used {name} ({master}) drives {', '.join(driven) or 'nothing'}, its inputs joined "
              f"{', '.join(joined) or 'nothing'}")

    # Judge the ties
    for problem in problems[:20]:
        print(f"spare list: {problem}")
    if len(problems) > 20:
        print(f"spare list: {len(problems) - 20} more problems")
    verdict = "PASS" if not problems else "FAIL"
    if edit is None:
        print(f"spare list: {verdict}: {len(problems)} floating inputs, driven outputs or ties out of bounds")
    else:
        listed_text = ("1 used spare as the edit lists it" if len(used) == 1
                       else f"{len(used)} used spares as the edit lists them")
        print(f"spare list: {verdict}: {listed_text}, {sum(free.values())} free spares tied and open, "
              f"{len(problems)} problems")
    return 0 if not problems else 1

if __name__ == "__main__":
    sys.exit(main())
