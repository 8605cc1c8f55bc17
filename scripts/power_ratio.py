#!/usr/bin/env python3
# Idle and partial-load power ratios

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gate_netlist  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise gate_netlist.Unreadable(f"DEF {path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise gate_netlist.Unreadable(f"DEF {path}: no COMPONENTS section")
    return {match.group(1).replace("\\", ""): match.group(2)
            for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}


def read_instance_power(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise gate_netlist.Unreadable(f"power report {path}: {error}")

    # The report escapes brackets in names, which JSON does not allow
    try:
        entries = json.loads(text.replace("\\[", "[").replace("\\]", "]"))
    except json.JSONDecodeError as error:
        raise gate_netlist.Unreadable(f"power report {path}: {error}")
    return {entry["name"].replace("\\", ""): float(entry["total"]) for entry in entries}


def read_annotation(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise gate_netlist.Unreadable(f"activity annotation {path}: {error}")
    counts = {match.group(1): int(match.group(2)) for match in re.finditer(r"^(\S+)\s+(\d+)\s*$", text, re.M)}
    return counts.get("vcd", 0), counts.get("unannotated", 0)


def filter_vcd(source, target, scope):
    """Copy a VCD with only the variables inside one scope, since the power reader stops on the testbench's own
    real-valued variables."""
    wanted = scope.strip("/").split("/")
    stack = []
    kept = set()
    try:
        with open(source) as vcd, open(target, "w") as out:
            for line in vcd:
                if line.startswith("$scope"):
                    stack.append(line.split()[2])
                elif line.startswith("$upscope"):
                    stack.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    if stack[:len(wanted)] != wanted:
                        continue
                    kept.add(fields[3])
                elif line.startswith("$enddefinitions"):
                    out.write(line)
                    break
                out.write(line)
            for line in vcd:
                head = line[0]
                if head in "01xXzZ":
                    code = line[1:].strip()
                elif head in "bBrR":
                    code = line.split()[1]
                else:
                    out.write(line)
                    continue
                if code in kept:
                    out.write(line)
    except (OSError, IndexError) as error:
        raise gate_netlist.Unreadable(f"VCD {source}: {error}")
    if not kept:
        raise gate_netlist.Unreadable(f"VCD {source}: no variable inside {scope}")
    return len(kept)


def attribute_units(design):
    """Give each instance a unit: its own by name, or for a cell without a hierarchical name (synthesized logic and
    layout buffers) the unit of the nearest named cell that it feeds."""
    units = {}
    queue = collections.deque()
    for name, instance in design.netlist.instances.items():
        if gate_netlist.unit_of(name) != "(top)":
            units[name] = gate_netlist.unit_of(name)
            queue.append(instance)
    while queue:
        instance = queue.popleft()
        cell = design.cells.get(instance.master)
        if cell is None:
            continue
        for pin, bits in instance.connections.items():
            if cell.directions.get(pin) != "input":
                continue
            for net in bits:
                while net in design.aliases:
                    net = design.aliases[net]
                driver = design.drivers.get(net)
                if driver and driver[0] == "pin" and driver[1].name not in units:
                    units[driver[1].name] = units[instance.name]
                    queue.append(driver[1])
    return units


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power as fractions of full load.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("netlist", help="Verilog netlist of the same design")
    parser.add_argument("--idle", required=True, help="VCD of the idle run")
    parser.add_argument("--partial", required=True, help="VCD of the partial-load run")
    parser.add_argument("--full", required=True, help="VCD of the full-load run")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the technology, cells, pads or SRAMs")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty at the corner of the estimate")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--spef", default="", help="extracted parasitics, if the design is routed")
    parser.add_argument("--scope", default="paut_tb/dut", help="chip instance in the VCD")
    parser.add_argument("--output", required=True, help="folder for the reports")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle power limit, percent of full load")
    parser.add_argument("--partial-limit", type=float, default=45.0, help="partial-load limit, percent of full load")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD command")
    args = parser.parse_args()
    runs = {"idle": args.idle, "partial": args.partial, "full": args.full}

    # Check the inputs before the long steps
    inputs = [args.def_file, args.netlist, args.sdc, *runs.values(), *args.lef, *args.liberty]
    for path in inputs + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            print(f"power ratio: ERROR: cannot read {path}")
            return 2

    # Keep only the chip's variables of each run
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for name in list(runs):
        target = output / f"{name}.vcd"
        try:
            count = filter_vcd(runs[name], target, args.scope)
        except gate_netlist.Unreadable as error:
            print(f"power ratio: ERROR: {error}")
            return 2
        print(f"power ratio: kept {count} variables of {runs[name]} inside {args.scope}")
        runs[name] = str(target)

    # Annotate the activity and report the power of every instance
    environment = dict(os.environ, POWER_OUTPUT=str(output), POWER_DEF=args.def_file, POWER_SDC=args.sdc,
                       POWER_SPEF=args.spef, POWER_SCOPE=args.scope, POWER_LEFS=" ".join(args.lef),
                       POWER_LIBERTY=" ".join(args.liberty),
                       POWER_RUNS=" ".join(f"{name} {path}" for name, path in runs.items()))
    log_path = output / "power.log"
    print(f"power ratio: estimating power of {args.def_file}, log in {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen([args.openroad, "-no_init", "-exit", str(HERE / "power_activity.tcl")],
                                   env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("power:"):
                print(f"power ratio: {line[6:].strip()}")
        process.wait()
    if process.returncode != 0:
        print(f"power ratio: ERROR: OpenROAD exited with {process.returncode}, see {log_path}")
        return 2

    # Find the pads, which the budget leaves out
    try:
        masters = read_components(args.def_file)
        cells = gate_netlist.read_liberty(args.liberty)
        design = gate_netlist.Design(gate_netlist.read_verilog(args.netlist), cells)
        powers = {name: read_instance_power(output / f"{name}.json") for name in runs}
        annotations = {name: read_annotation(output / f"{name}.annotation") for name in runs}
    except gate_netlist.Unreadable as error:
        print(f"power ratio: ERROR: {error}")
        return 2
    pads = {name for name, master in masters.items() if master in cells and cells[master].pad}
    missing = [name for name in masters if name not in powers["full"] and masters[name] in cells]
    if missing:
        print(f"power ratio: ERROR: {len(missing)} instances have no power, such as {missing[:5]}")
        return 2
    strangers = [name for name in masters if masters[name] in cells and name not in design.netlist.instances]
    if strangers:
        print(f"power ratio: ERROR: {len(strangers)} instances of the DEF are not in {args.netlist}, "
              f"such as {strangers[:5]}")
        return 2
    owners = attribute_units(design)

    # Check that the simulation covered the netlist
    for name, (annotated, unannotated) in annotations.items():
        print(f"power ratio: {name}: {annotated} pins annotated from the VCD, {unannotated} not")
        if annotated == 0 or unannotated > 0.005 * (annotated + unannotated):
            print(f"power ratio: ERROR: the {name} VCD does not match the netlist")
            return 2

    # Sum the core cells and SRAMs by unit
    units = collections.defaultdict(lambda: dict.fromkeys(runs, 0.0))
    totals = dict.fromkeys(runs, 0.0)
    attributed = dict.fromkeys(runs, 0.0)
    for run, instances in powers.items():
        for instance, power in instances.items():
            if instance in pads:
                continue
            unit = owners.get(instance, "(top)")
            units[unit][run] += power
            totals[run] += power
            if gate_netlist.unit_of(instance) == "(top)" and unit != "(top)":
                attributed[run] += power

    # Print the breakdown in milliwatts
    width = max(len(name) for name in units)
    print(f"{'unit':<{width}}  {'idle mW':>9}  {'partial mW':>10}  {'full mW':>9}  {'share':>6}")
    for name in sorted(units, key=lambda unit: -units[unit]["full"]):
        row = units[name]
        if all(abs(value) < 5e-7 for value in row.values()):
            continue
        print(f"{name:<{width}}  {1e3 * row['idle']:>9.3f}  {1e3 * row['partial']:>10.3f}  {1e3 * row['full']:>9.3f}  "
              f"{100.0 * row['full'] / totals['full']:>5.1f}%")
    print(f"{'total':<{width}}  {1e3 * totals['idle']:>9.3f}  {1e3 * totals['partial']:>10.3f}  "
          f"{1e3 * totals['full']:>9.3f}  100.0%")
    print(f"power ratio: {len(pads)} pad instances left out, {1e3 * attributed['full']:.3f} mW at full load from "
          f"cells without a hierarchical name, counted in the unit that they feed")

    # Judge the ratios
    verdict = 0
    for name, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
        ratio = 100.0 * totals[name] / totals["full"]
        result = "PASS" if ratio <= limit else "FAIL"
        verdict |= result == "FAIL"
        print(f"power ratio: {result}: {name} {ratio:.1f}% of full load, limit {limit:.0f}%")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
