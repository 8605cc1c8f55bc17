#!/usr/bin/env python3
# Internal energy of the SRAMs, counted transition by transition from a VCD

"""The timer's power report weighs each internal-power group of a cell by the probability that its 'when' condition
holds, and takes that probability as a product of the pins' own probabilities, as though they were independent. An
SRAM's access energy sits on its clock pin under conditions such as 'A_MEN & A_WEN & !A_REN', and the enables of an
access rise and fall together, so the product gives about half of each access. This module counts the energy
instead: at every transition of every pin of an SRAM instance in a VCD, it adds the Liberty energy of the group
whose condition holds on the pins' values just before that time step. The SRAM tables are scalar, so the energy of a
transition does not depend on its slew or load. The SRAMs' leakage and the switching of the nets that they drive
stay with the timer's report."""

import argparse
import collections
import concurrent.futures
import re
import sys

import gate_netlist

PIN_RANGE = re.compile(r"^(\w+)(?:\[(\d+)(?::(\d+))?\])?$")


class MacroTables:
    """Internal-power groups of one macro cell: for each pin (a bus bit as NAME[i]), a list of (condition text,
    condition or None, rise energy in pJ, fall energy in pJ)."""

    def __init__(self, name):
        self.name = name
        self.pins = collections.defaultdict(list)
        self.buses = {}

    def condition_pins(self):
        return {name for groups in self.pins.values() for _, when, _, _ in groups if when for name in when.pins()}

    def conditions(self):
        return {bit: [group[0] for group in groups] for bit, groups in self.pins.items()}


def scalar(group, path, cell, pin):
    """The one value of a rise_power or fall_power table, which must be scalar."""
    _, arguments, attributes, _ = group
    values = attributes.get("values")
    if arguments != ["scalar"] or not isinstance(values, list) or len(values) != 1:
        raise gate_netlist.Unreadable(f"Liberty {path}: {cell} {pin}: internal power table '{group[0]}' is not "
                                      f"scalar")
    try:
        return float(values[0].strip('"'))
    except ValueError:
        raise gate_netlist.Unreadable(f"Liberty {path}: {cell} {pin}: cannot read '{values[0]}'")


def pin_bits(name, buses, path, cell):
    """The bit names that a pin group names: NAME, NAME[i], or NAME[high:low] of a bus."""
    match = PIN_RANGE.match(name)
    if not match:
        raise gate_netlist.Unreadable(f"Liberty {path}: {cell}: cannot read pin name '{name}'")
    base, high, low = match.group(1), match.group(2), match.group(3)
    if high is None:
        if base in buses:
            high_bit, low_bit = buses[base]
            return [f"{base}[{bit}]" for bit in range(min(high_bit, low_bit), max(high_bit, low_bit) + 1)]
        return [base]
    high, low = int(high), int(low if low is not None else high)
    return [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def read_tables(paths):
    """Read the internal-power groups of every memory cell in the given Liberty files."""
    tables = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise gate_netlist.Unreadable(f"Liberty {path}: {error}")
        if not re.search(r"\bmemory\s*\(", text):
            continue
        libraries = [group for group in gate_netlist.parse_liberty_groups(text, path) if group[0] == "library"]
        if not libraries:
            raise gate_netlist.Unreadable(f"Liberty {path}: no library group")
        _, _, library, cells = libraries[0]
        load_unit = library.get("capacitive_load_unit")
        if load_unit != ["1", "pf"] or library.get("voltage_unit") != "1V":
            raise gate_netlist.Unreadable(f"Liberty {path}: energies are read in pJ, which needs a load unit of "
                                          f"(1,pf) and a voltage unit of 1V, not {load_unit} and "
                                          f"{library.get('voltage_unit')}")
        types = {arguments[0]: attributes for kind, arguments, attributes, _ in cells if kind == "type"}
        for kind, arguments, _, children in cells:
            if kind != "cell" or not any(child[0] == "memory" for child in children):
                continue
            table = MacroTables(arguments[0])
            for group in children:
                if group[0] == "bus":
                    bus_type = types.get(group[2].get("bus_type"))
                    if not bus_type:
                        raise gate_netlist.Unreadable(f"Liberty {path}: {table.name}: bus {group[1][0]} has no type")
                    table.buses[group[1][0]] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            for group in children:
                if group[0] not in ("pin", "bus"):
                    continue
                # The reader splits a range such as A_ADDR[8:0] at its colon: join the pieces again
                owners = [("".join(group[1]), group)]
                if group[0] == "bus":
                    owners += [("".join(child[1]), child) for child in group[3] if child[0] == "pin"]
                for pin_name, owner in owners:
                    for power in owner[3]:
                        if power[0] != "internal_power":
                            continue
                        when = power[2].get("when")
                        try:
                            condition = gate_netlist.Function(when) if when else None
                        except (ValueError, IndexError):
                            raise gate_netlist.Unreadable(f"Liberty {path}: {table.name} {pin_name}: cannot read "
                                                          f"condition '{when}'")
                        energies = {"rise_power": 0.0, "fall_power": 0.0}
                        for child in power[3]:
                            if child[0] in energies:
                                energies[child[0]] = scalar(child, path, table.name, pin_name)
                        for bit in pin_bits(pin_name, table.buses, path, table.name):
                            table.pins[bit].append((when or "", condition, energies["rise_power"],
                                                    energies["fall_power"]))
            tables[table.name] = table
    return tables


def count_events(vcd_path, scope, instances, tables):
    """Count the transitions of each macro instance (name: cell) in a VCD by the internal-power group that prices
    them: (instance, bit, group index, rising). Returns the counts, the VCD's time span in ps, and the numbers of
    transitions counted, left undecided because a pin or a condition's pin was unknown, and giving a pin its first
    known value."""
    prefix = [part for part in re.split(r"[/.]", scope) if part]
    wanted = {}
    for instance, cell in instances.items():
        wanted[tuple(prefix + instance.replace("\\", "").split("."))] = (instance, cell)

    codes = collections.defaultdict(list)
    found = set()
    stack = []
    try:
        vcd = open(vcd_path)
    except OSError as error:
        raise gate_netlist.Unreadable(f"VCD {vcd_path}: {error}")
    with vcd:
        for line in vcd:
            if line.startswith("$scope"):
                # A scope may name several levels at once, as a flattened instance name does
                stack.append(None)
                stack.extend(part for part in line.split()[2].replace("\\", "").split(".") if part)
            elif line.startswith("$upscope"):
                while stack and stack[-1] is not None:
                    stack.pop()
                if not stack:
                    raise gate_netlist.Unreadable(f"VCD {vcd_path}: $upscope without $scope")
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                path = tuple(part for part in stack if part is not None)
                if path not in wanted:
                    continue
                instance, cell = wanted[path]
                found.add(instance)
                name, width = fields[4], int(fields[2])
                if width == 1 and len(fields) > 5 and fields[5].startswith("["):
                    name += fields[5]
                if width == 1:
                    bits = [name]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", fields[5] if len(fields) > 5 else "")
                    if not match:
                        raise gate_netlist.Unreadable(f"VCD {vcd_path}: cannot read the range of {instance} {name}")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                codes[fields[3]].append((instance, bits))
            elif line.startswith("$enddefinitions"):
                break
        missing = sorted(set(name for name, _ in wanted.values()) - found)
        if missing:
            raise gate_netlist.Unreadable(f"VCD {vcd_path}: no variables of {len(missing)} macro instances, such as "
                                          f"{missing[:3]}")

        # The pins that carry energy or decide a condition must all be in the VCD
        values = {instance: {} for instance in instances}
        for entries in codes.values():
            for instance, bits in entries:
                for bit in bits:
                    values[instance][bit] = "x"
        for instance, cell in instances.items():
            table = tables[cell]
            needed = set(table.pins) | table.condition_pins()
            absent = sorted(needed - set(values[instance]))
            if absent:
                raise gate_netlist.Unreadable(f"VCD {vcd_path}: {instance} lacks pins {absent[:5]} that its "
                                              f"internal power depends on")

        events = collections.Counter()
        unknown = collections.Counter()
        settled = collections.Counter()
        counted = collections.Counter()
        changes = []
        first = last = None

        def settle():
            # Sort each transition of this time step by the values before it, then take the new values
            for instance, bit, new in changes:
                old = values[instance][bit]
                if old == new:
                    continue
                groups = tables[instances[instance]].pins.get(bit)
                if not groups:
                    continue
                if old not in "01":
                    # A pin that leaves an unknown value, as after reset, gets its first value here
                    settled[instance] += 1
                    continue
                if new not in "01":
                    unknown[instance] += 1
                    continue
                decided = True
                for index, (_, condition, _, _) in enumerate(groups):
                    if condition is not None:
                        inputs = {pin: values[instance].get(pin) for pin in condition.pins()}
                        if any(value not in ("0", "1") for value in inputs.values()):
                            decided = False
                            break
                        if not condition.value({pin: int(value) for pin, value in inputs.items()}):
                            continue
                    events[instance, bit, index, new == "1"] += 1
                if decided:
                    counted[instance] += 1
                else:
                    unknown[instance] += 1
            for instance, bit, new in changes:
                values[instance][bit] = new
            changes.clear()

        # Values inside $dumpvars are the starting values, not transitions
        dumping = False
        for line in vcd:
            head = line[:1]
            if head == "$":
                if line.startswith("$dumpvars"):
                    settle()
                    dumping = True
                elif line.startswith("$end") and dumping:
                    for instance, bit, new in changes:
                        values[instance][bit] = new
                    changes.clear()
                    dumping = False
            elif head == "#":
                settle()
                try:
                    now = int(line[1:])
                except ValueError:
                    raise gate_netlist.Unreadable(f"VCD {vcd_path}: cannot read time step '{line.strip()}'")
                first = now if first is None else first
                last = now
            elif head in ("0", "1", "x", "X", "z", "Z"):
                for instance, bits in codes.get(line[1:].strip(), ()):
                    changes.append((instance, bits[0], head.lower()))
            elif head in ("b", "B"):
                fields = line.split()
                entries = codes.get(fields[1]) if len(fields) > 1 else None
                if entries:
                    digits = fields[0][1:].lower()
                    for instance, bits in entries:
                        padded = digits.rjust(len(bits), "x" if digits[0] in "xz" else "0")[-len(bits):]
                        for bit, digit in zip(bits, padded):
                            changes.append((instance, bit, digit))
        settle()
    if first is None or last == first:
        raise gate_netlist.Unreadable(f"VCD {vcd_path}: no time span")
    return events, last - first, sum(counted.values()), sum(unknown.values()), sum(settled.values())


def price(events, span, instances, reference, tables):
    """Internal power in watts of each macro instance from counted transitions, at the corner of the given tables.
    The counts name groups by their place in the reference corner's tables, so each corner's tables must list the
    same conditions in the same order."""
    for cell in set(instances.values()):
        if cell not in tables:
            raise gate_netlist.Unreadable(f"no Liberty of memory cell {cell} at this corner")
        if tables[cell].conditions() != reference[cell].conditions():
            raise gate_netlist.Unreadable(f"the internal-power conditions of {cell} differ between corners")
    energy = collections.defaultdict(float)
    for (instance, bit, index, rising), count in events.items():
        _, _, rise, fall = tables[instances[instance]].pins[bit][index]
        energy[instance] += count * (rise if rising else fall)
    return {instance: energy[instance] / span for instance in instances}


def macro_power(vcd_path, scope, instances, tables):
    """Internal power of each macro instance in watts, and the numbers of transitions that were priced, that could
    not be priced because a value was unknown, and that gave a pin its first known value."""
    events, span, counted, unknown, settled = count_events(vcd_path, scope, instances, tables)
    return price(events, span, instances, tables, tables), counted, unknown, settled


def main():
    parser = argparse.ArgumentParser(description="Internal power of the SRAMs in a VCD, counted transition by "
                                                 "transition")
    parser.add_argument("vcd", nargs="+", help="VCD files")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the SRAMs")
    parser.add_argument("--instance", action="append", required=True, help="INSTANCE:CELL of each SRAM")
    parser.add_argument("--scope", default="paut_tb/dut", help="chip instance in the VCD")
    args = parser.parse_args()
    try:
        tables = read_tables(args.liberty)
        instances = dict(entry.rsplit(":", 1) for entry in args.instance)
        absent = sorted(set(instances.values()) - set(tables))
        if absent:
            raise gate_netlist.Unreadable(f"no memory cell {absent} in the Liberty given")
        with concurrent.futures.ProcessPoolExecutor(max_workers=min(4, len(args.vcd))) as pool:
            results = {path: pool.submit(macro_power, path, args.scope, instances, tables) for path in args.vcd}
            for path, future in results.items():
                powers, counted, unknown, settled = future.result()
                print(f"macro energy: {path}: {counted} transitions priced, {unknown} undecided, {settled} from an "
                      f"unknown value")
                for instance, power in sorted(powers.items()):
                    print(f"macro energy: {path}: {instance} {power * 1e3:.3f} mW")
    except gate_netlist.Unreadable as error:
        print(f"macro energy: ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
