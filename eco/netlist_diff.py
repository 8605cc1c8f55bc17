#!/usr/bin/env python3
# Netlist comparison for a functional ECO

import argparse
import hashlib
import json
import os
import sys
import threading

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gate_netlist import Function, Unreadable, read_liberty, read_verilog  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
EXHAUSTIVE_LEAVES = 16


def leaf_value(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "big")


def leaf_key(view, net):
    """Name the leaf that drives a net: a port, or a boundary instance's output pin."""
    driver = view.drivers.get(net)
    if driver is None:
        return None
    if driver[0] == "port":
        return ("port", driver[1])
    return (driver[0].name, driver[1])


class View:
    """One netlist with each net's driver and a random-simulation signature of every net."""

    def __init__(self, path, cells):
        self.netlist = read_verilog(path)
        self.cells = cells
        self.functions = {}
        self.aliases = dict(self.netlist.assigns)
        self.drivers = {}
        self.values = {}
        for name, direction in self.netlist.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                if any(instance.connections.values()):
                    raise Unreadable(f"{path}: no Liberty cell for {instance.master}")
                continue
            for pin, bits in instance.connections.items():
                if cell.directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (instance, pin)

    def boundary(self, instance):
        """A flop, latch, clock gate, pad or macro: its outputs are leaves and its inputs are compared."""
        cell = self.cells[instance.master]
        if cell.flop_clock or cell.latch or cell.pad:
            return True
        return any(pin not in cell.functions for pin in cell.outputs())

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = Function(self.cells[master].functions[pin]).tree
        return self.functions[key]

    def evaluate(self, tree, inputs, mask=MASK):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return mask if tree[1] else 0
        if kind == "not":
            return mask ^ self.evaluate(tree[1], inputs, mask)
        left = self.evaluate(tree[1], inputs, mask)
        right = self.evaluate(tree[2], inputs, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    def value(self, net, leaves=None, memo=None, mask=MASK):
        """Simulate a net: with leaves=None each leaf takes its random pattern, else the value that leaves gives."""
        memo = self.values if memo is None else memo
        net = self.resolve(net)
        if net in ("1'b0", "1'bx", "1'bz"):
            return 0
        if net == "1'b1":
            return mask
        if net in memo:
            return memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            result = 0
        elif driver[0] == "port" or self.boundary(driver[0]):
            key = leaf_key(self, net)
            result = leaf_value(key) if leaves is None else leaves[key]
        else:
            instance, pin = driver
            tree = self.function(instance.master, pin)
            inputs = {}
            for name in self.tree_pins(tree):
                bits = instance.connections.get(name, [])
                inputs[name] = self.value(bits[0], leaves, memo, mask) if bits else 0
            result = self.evaluate(tree, inputs, mask)
        memo[net] = result
        return result

    def tree_pins(self, tree):
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.tree_pins(branch) for branch in tree[1:]))

    def support(self, net, memo, limit):
        """List the leaves of a net's cone, or None once there are more than limit."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return frozenset()
        if net in memo:
            return memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            result = frozenset()
        elif driver[0] == "port" or self.boundary(driver[0]):
            result = frozenset([leaf_key(self, net)])
        else:
            instance = driver[0]
            result = frozenset()
            for pin, bits in instance.connections.items():
                if self.cells[instance.master].directions.get(pin) != "input" or not bits:
                    continue
                part = self.support(bits[0], memo, limit)
                if part is None:
                    result = None
                    break
                result = result | part
                if len(result) > limit:
                    result = None
                    break
        memo[net] = result
        return result

    def endpoints(self):
        """Map each input pin of a boundary instance, and each output port, to its signature."""
        found = {}
        for instance in self.netlist.instances.values():
            if instance.master not in self.cells or not self.boundary(instance):
                continue
            cell = self.cells[instance.master]
            for pin, direction in cell.directions.items():
                if direction != "input":
                    continue
                bits = instance.connections.get(pin, [])
                found[(instance.name, pin)] = self.value(bits[0]) if bits else None
        for name, direction in self.netlist.ports.items():
            if direction == "output":
                found[("port", name)] = self.value(name)
        return found

    def cone(self, net, cone_cells):
        """Collect the combinational cells that drive a net, back to boundary outputs, ports and constants."""
        net = self.resolve(net)
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "port":
            return
        instance, _ = driver
        if self.boundary(instance) or instance.name in cone_cells:
            return
        cone_cells[instance.name] = instance
        for pin, bits in instance.connections.items():
            if self.cells[instance.master].directions.get(pin) == "input" and bits:
                self.cone(bits[0], cone_cells)


def net_reference(view, net, created):
    """Describe a net of the new netlist for the database script."""
    net = view.resolve(net)
    if net.startswith("1'b"):
        return {"const": 1 if net == "1'b1" else 0}
    driver = view.drivers.get(net)
    if driver is None:
        raise Unreadable(f"net {net} of the new netlist has no driver")
    if driver[0] == "port":
        return {"port": driver[1]}
    instance, pin = driver
    if instance.name in created:
        return {"net": net}
    return {"leaf": [instance.name, pin]}


def odb_name(name):
    """Write a name as the layout database keeps it, with bus brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_reference(reference):
    if "net" in reference:
        return f"net {{{reference['net']}}}"
    if "leaf" in reference:
        return f"leaf {{{odb_name(reference['leaf'][0])}}} {reference['leaf'][1]}"
    if "port" in reference:
        return f"port {{{reference['port']}}}"
    return f"const {reference['const']}"


def write_tcl_list(patch, path, clock_pin):
    """Write the patch as one Tcl list a line, for the database script."""
    lines = []
    for kind in ("added", "cone"):
        for cell in patch[kind]:
            words = []
            for pin, reference in cell["connections"].items():
                prefix = "clock " if kind == "added" and clock_pin(cell["name"], pin) else ""
                words.append(f"{pin} {{{prefix}{tcl_reference(reference)}}}")
            lines.append(f"{kind} {{{odb_name(cell['name'])}}} {cell['master']} {{{' '.join(words)}}}")
    for change in patch["changed"]:
        lines.append(f"changed {{{odb_name(change['instance'])}}} {change['pin']} {{{tcl_reference(change['net'])}}}")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def compare(old_path, new_path, liberty, output):
    cells = read_liberty(liberty)
    print(f"netlist diff: reading {old_path} and {new_path}")
    old = View(old_path, cells)
    new = View(new_path, cells)
    old_ends = old.endpoints()
    new_ends = new.endpoints()
    old_boundary = {name for name, instance in old.netlist.instances.items()
                    if instance.master in cells and old.boundary(instance)}
    new_boundary = {name for name, instance in new.netlist.instances.items()
                    if instance.master in cells and new.boundary(instance)}

    # Sort the boundary instances into added, removed and changed
    added = sorted(new_boundary - old_boundary)
    removed = sorted(old_boundary - new_boundary)
    retyped = sorted(name for name in new_boundary & old_boundary
                     if old.netlist.instances[name].master != new.netlist.instances[name].master)
    changed = sorted(key for key, signature in new_ends.items()
                     if key[0] in old_boundary and key in old_ends and old_ends[key] != signature)

    # Settle the pins that random patterns find equal: exhaustively where the cone has few leaves
    exhaustive = 0
    simulated = []
    old_support = {}
    new_support = {}
    for key, signature in sorted(new_ends.items()):
        if key[0] not in old_boundary or key not in old_ends or old_ends[key] != signature or signature is None:
            continue
        old_net = key[1] if key[0] == "port" else old.netlist.instances[key[0]].connections[key[1]][0]
        new_net = key[1] if key[0] == "port" else new.netlist.instances[key[0]].connections[key[1]][0]
        leaves_old = old.support(old_net, old_support, EXHAUSTIVE_LEAVES)
        leaves_new = new.support(new_net, new_support, EXHAUSTIVE_LEAVES)
        if leaves_old is None or leaves_new is None or len(leaves_old | leaves_new) > EXHAUSTIVE_LEAVES:
            simulated.append(key)
            continue
        names = sorted(leaves_old | leaves_new)
        count = 1 << len(names)
        mask = (1 << count) - 1
        patterns = {}
        for index, name in enumerate(names):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, count, 2 << index):
                pattern |= block << start
            patterns[name] = pattern
        if old.value(old_net, patterns, {}, mask) != new.value(new_net, patterns, {}, mask):
            changed.append(key)
        exhaustive += 1
    changed.sort()
    ports_changed = sorted(key[1] for key in changed if key[0] == "port")
    if retyped or ports_changed:
        raise Unreadable(f"the patch changes kept instances' cells ({retyped[:5]}) or output ports "
                         f"({ports_changed[:5]}), which this ECO does not handle")
    print(f"netlist diff: {len(added)} boundary instances added, {len(removed)} removed, "
          f"{len(changed)} kept pins whose logic changed")
    print(f"netlist diff: of the pins found equal, {exhaustive} were compared on every input pattern and "
          f"{len(simulated)} on {WIDTH} random patterns, which the equivalence check must confirm")
    for prefix in sorted({key[0].rsplit(".", 1)[0] for key in simulated}):
        print(f"netlist diff: random patterns only under {prefix}")

    # Collect the cones that feed changed pins and the inputs of added instances
    cone_cells = {}
    targets = [(name, pin) for name, pin in changed]
    for name in added:
        instance = new.netlist.instances[name]
        for pin, direction in cells[instance.master].directions.items():
            if direction == "input" and instance.connections.get(pin):
                targets.append((name, pin))
    for name, pin in targets:
        bits = new.netlist.instances[name].connections.get(pin, [])
        if bits:
            new.cone(bits[0], cone_cells)
    created = set(cone_cells) | set(added)

    # Write each created cell with its connections
    def describe(instance):
        connections = {}
        for pin, bits in sorted(instance.connections.items()):
            if bits and cells[instance.master].directions.get(pin) in ("input", "output"):
                connections[pin] = net_reference(new, bits[0], created)
        return {"name": instance.name, "master": instance.master, "connections": connections}

    def clock_pin(name, pin):
        cell = cells[new.netlist.instances[name].master]
        clock = (cell.flop_clock or "").strip("!'() ")
        return pin == clock or pin == cell.gate_clock_pin

    patch = {
        "old": old_path,
        "new": new_path,
        "added": [describe(new.netlist.instances[name]) for name in added],
        "cone": [describe(cone_cells[name]) for name in sorted(cone_cells)],
        "changed": [{"instance": name, "pin": pin, "clock": clock_pin(name, pin),
                     "net": net_reference(new, new.netlist.instances[name].connections[pin][0], created)}
                    for name, pin in changed],
        "removed": removed,
    }
    with open(output, "w") as file:
        json.dump(patch, file, indent=1)
    write_tcl_list(patch, os.path.splitext(output)[0] + ".tcl", clock_pin)
    print(f"netlist diff: {len(cone_cells)} cone cells to copy; wrote {output}")
    for name in added:
        print(f"netlist diff: added {name} ({new.netlist.instances[name].master})")
    for name, pin in changed:
        print(f"netlist diff: changed {name}/{pin}")
    for name in removed:
        print(f"netlist diff: removed {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare two synthesized netlists register by register")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    # Deep cones recurse far, so run in a thread with a large stack
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    status = []

    def run():
        try:
            status.append(compare(arguments.old, arguments.new, arguments.liberty, arguments.output))
        except Unreadable as error:
            print(f"netlist diff: ERROR: {error}", file=sys.stderr)
            status.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    return status[0] if status else 1


if __name__ == "__main__":
    sys.exit(main())
