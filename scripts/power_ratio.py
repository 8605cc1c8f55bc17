#!/usr/bin/env python3
# Idle and partial-load power ratios

import argparse
import collections
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gate_netlist  # noqa: E402
import macro_energy  # noqa: E402
import receive_span  # noqa: E402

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
    try:
        return {entry["name"].replace("\\", ""): (float(entry["total"]), float(entry["internal"]))
                for entry in entries}
    except (KeyError, TypeError, ValueError) as error:
        raise gate_netlist.Unreadable(f"power report {path}: cannot read an entry: {error}")


def read_annotation(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise gate_netlist.Unreadable(f"activity annotation {path}: {error}")
    counts = {match.group(1): int(match.group(2)) for match in re.finditer(r"^(\S+)\s+(\d+)\s*$", text, re.M)}
    return counts.get("vcd", 0), counts.get("unannotated", 0)


def new_code(index):
    """Give the variable of an index a short identifier of letters and digits, since the power reader takes an
    identifier that begins with '#' for a time step."""
    digits = "ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789"
    code = digits[index % 52]
    index //= 52
    while index:
        code += digits[index % 62]
        index //= 62
    return code


def filter_vcd(source, target, scope, run, windows):
    """Copy a VCD with only the variables inside one scope, since the power reader stops on the testbench's own
    real-valued variables. Return the number of variables kept and the span of the receive windows, from the first
    rise of the chip's rx_active to its last fall, which must exist where windows is true and must not otherwise."""
    wanted = scope.strip("/").split("/")
    stack = []
    kept = {}
    watch = receive_span.Watch(source, scope, "rx_active")
    try:
        with open(source) as vcd, open(target, "w") as out:
            for line in vcd:
                watch.header(line)
                if line.startswith("$scope"):
                    stack.append(line.split()[2])
                elif line.startswith("$upscope"):
                    stack.pop()
                elif line.startswith("$var"):
                    fields = line.split()
                    if stack[:len(wanted)] != wanted:
                        continue
                    if fields[3] not in kept:
                        kept[fields[3]] = new_code(len(kept))
                    fields[3] = kept[fields[3]]
                    line = " ".join(fields) + "\n"
                elif line.startswith("$enddefinitions"):
                    out.write(line)
                    break
                out.write(line)
            watch.finish()
            edges = receive_span.Edges(watch.code)
            now = 0
            for line in vcd:
                head = line[0]
                if head in "01xXzZ":
                    code = line[1:].strip()
                    if code in kept:
                        out.write(f"{head}{kept[code]}\n")
                        if code == watch.code:
                            edges.change(now, head.lower())
                elif head in "bBrR":
                    value, code = line.split()[:2]
                    if code in kept:
                        out.write(f"{value} {kept[code]}\n")
                else:
                    if head == "#":
                        now = int(line[1:])
                    out.write(line)
    except (OSError, IndexError, ValueError) as error:
        raise gate_netlist.Unreadable(f"VCD {source}: {error}")
    if not kept:
        raise gate_netlist.Unreadable(f"VCD {source}: no variable inside {scope}")
    if not windows:
        if edges.rises:
            raise gate_netlist.Unreadable(f"{run}: rx_active rises {len(edges.rises)} times in {source}, but this "
                                          f"run must have no receive window")
        return len(kept), None
    return len(kept), edges.span(watch, now, run)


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


def corner_files(entries, option):
    """Split CORNER:PATH arguments into a list of paths for each corner, in the order given."""
    corners = {}
    for entry in entries:
        corner, separator, path = entry.partition(":")
        if not separator or not corner or not path:
            raise gate_netlist.Unreadable(f"{option} {entry}: expected CORNER:PATH")
        corners.setdefault(corner, []).append(path)
    return corners


def read_parasitics(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise gate_netlist.Unreadable(f"parasitic annotation {path}: {error}")
    counts = {match.group(1): int(match.group(2)) for match in re.finditer(r"^(\S+)\s+(\d+)\s*$", text, re.M)}
    if "nets" not in counts or "unannotated" not in counts:
        raise gate_netlist.Unreadable(f"parasitic annotation {path}: no net counts")
    return counts["nets"], counts["unannotated"]


def estimate_corners(args, corners, spefs, runs, output):
    """Run one OpenROAD per corner, at most args.jobs at once, and return the corners that failed."""
    pending = list(corners)
    running = {}
    failed = []
    lock = threading.Lock()

    def follow(corner, process, log_path):
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                if line.startswith("power:"):
                    with lock:
                        print(f"power ratio: {corner}: {line[6:].strip()}", flush=True)

    while pending or running:
        while pending and len(running) < args.jobs:
            corner = pending.pop(0)
            folder = output / corner
            folder.mkdir(parents=True, exist_ok=True)

            # Remove an earlier run's reports, which could otherwise stand in for missing ones
            for report in [*folder.glob("*.json"), *folder.glob("*.annotation"), folder / "parasitics.txt"]:
                report.unlink(missing_ok=True)
            environment = dict(os.environ, POWER_OUTPUT=str(folder), POWER_DEF=args.def_file, POWER_SDC=args.sdc,
                               POWER_SPEF=spefs.get(corner, ""), POWER_SCOPE=args.scope,
                               POWER_LEFS=" ".join(args.lef), POWER_LIBERTY=" ".join(corners[corner]),
                               POWER_RUNS=" ".join(f"{name} {path}" for name, path in runs.items()))
            log_path = folder / "power.log"
            print(f"power ratio: {corner}: estimating power of {args.def_file}, log in {log_path}", flush=True)
            process = subprocess.Popen([args.openroad, "-no_init", "-exit", str(HERE / "power_activity.tcl")],
                                       env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            reader = threading.Thread(target=follow, args=(corner, process, log_path))
            reader.start()
            running[corner] = (process, reader, time.monotonic())
        time.sleep(1.0)
        for corner, (process, reader, started) in list(running.items()):
            if process.poll() is None and time.monotonic() - started > args.timeout:
                process.kill()
                print(f"power ratio: ERROR: {corner}: OpenROAD stopped after {args.timeout:.0f} s")
                failed.append(corner)
            elif process.poll() is None:
                continue
            elif process.returncode != 0:
                print(f"power ratio: ERROR: {corner}: OpenROAD exited with {process.returncode}, "
                      f"see {output / corner / 'power.log'}")
                failed.append(corner)
            else:
                print(f"power ratio: {corner}: done in {time.monotonic() - started:.0f} s", flush=True)
            process.wait()
            reader.join()
            del running[corner]
    return failed


def main():
    parser = argparse.ArgumentParser(description="Idle and partial-load power as fractions of full load, at each "
                                                 "corner.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("netlist", help="Verilog netlist of the same design")
    parser.add_argument("--idle", required=True, help="VCD of the idle run")
    parser.add_argument("--partial", required=True, help="VCD of the partial-load run")
    parser.add_argument("--full", required=True, help="VCD of the full-load run")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the technology, cells, pads or SRAMs")
    parser.add_argument("--liberty", action="append", required=True,
                        help="CORNER:LIBERTY, one for each library of each corner")
    parser.add_argument("--spef", action="append", default=[],
                        help="CORNER:SPEF, extracted parasitics of a routed design, given for every corner or none")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--scope", default="paut_tb/dut", help="chip instance in the VCD")
    parser.add_argument("--output", required=True, help="folder for the reports")
    parser.add_argument("--idle-limit", type=float, default=15.0, help="idle power limit, percent of full load")
    parser.add_argument("--partial-limit", type=float, default=45.0, help="partial-load limit, percent of full load")
    parser.add_argument("--jobs", type=int, default=3, help="corners estimated at once")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds allowed for each corner")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD command")
    parser.add_argument("--whole-runs", action="store_true",
                        help="take the partial and full loads over their whole runs instead of their windows' span")
    args = parser.parse_args()
    runs = {"idle": args.idle, "partial": args.partial, "full": args.full}

    # Pair the libraries and parasitics with their corners
    try:
        corners = corner_files(args.liberty, "--liberty")
        spefs = corner_files(args.spef, "--spef")
    except gate_netlist.Unreadable as error:
        print(f"power ratio: ERROR: {error}")
        return 2
    if spefs and set(spefs) != set(corners) or any(len(paths) != 1 for paths in spefs.values()):
        print(f"power ratio: ERROR: parasitics must be given once for every corner ({', '.join(corners)}), "
              f"not for {', '.join(spefs) or 'none'}")
        return 2
    spefs = {corner: paths[0] for corner, paths in spefs.items()}
    print(f"power ratio: corners {', '.join(corners)}, parasitics "
          + (", ".join(f"{corner} {path}" for corner, path in spefs.items()) if spefs
             else "estimated from the placement"))

    # Check the inputs before the long steps
    inputs = [args.def_file, args.netlist, args.sdc, *runs.values(), *args.lef, *spefs.values()]
    inputs += [path for paths in corners.values() for path in paths]
    for path in inputs:
        if not os.path.isfile(path):
            print(f"power ratio: ERROR: cannot read {path}")
            return 2

    # Keep only the chip's variables of each run, once for all corners and the runs side by side. The loads with
    # windows keep their whole run beside the span that the power is taken over.
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for table in ("spans.csv", "instances.csv", "sram.csv"):
        (output / table).unlink(missing_ok=True)
    windowed = ("partial", "full")
    spans = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        filtered = {name: pool.submit(filter_vcd, path,
                                      output / (f"{name}_whole.vcd" if name in windowed else f"{name}.vcd"),
                                      args.scope, name, name in windowed)
                    for name, path in runs.items()}
        for name, future in filtered.items():
            try:
                count, spans[name] = future.result()
            except gate_netlist.Unreadable as error:
                print(f"power ratio: ERROR: {error}")
                return 2
            print(f"power ratio: kept {count} variables of {runs[name]} inside {args.scope}", flush=True)

        # Cut the loads with windows to the span from the first rise of rx_active to its last fall
        cropped = {}
        for name in windowed:
            span = spans[name]
            print(f"power ratio: {name}: {len(span.rises)} windows from {span.ns(span.start):.3f} ns to "
                  f"{span.ns(span.stop):.3f} ns, {span.ns(span.stop - span.start):.3f} ns with rx_active high for "
                  f"{100 * span.high() / (span.stop - span.start):.1f}% of it", flush=True)
            (output / f"{name}.vcd").unlink(missing_ok=True)
            if args.whole_runs:
                (output / f"{name}.vcd").symlink_to(f"{name}_whole.vcd")
                continue
            cropped[name] = pool.submit(receive_span.crop_vcd, output / f"{name}_whole.vcd", output / f"{name}.vcd",
                                        span.start, span.stop)
        for name, future in cropped.items():
            try:
                future.result()
            except gate_netlist.Unreadable as error:
                print(f"power ratio: ERROR: {error}")
                return 2
    if args.whole_runs:
        print("power ratio: every load taken over its whole run", flush=True)
    else:
        print("power ratio: idle: no receive window, taken over its whole run", flush=True)

    # Record the spans that the power is taken over, in the runs' own time
    with open(output / "spans.csv", "w") as table:
        table.write("run,taken_over,from_ns,to_ns,windows,high_pct\n")
        for name in windowed:
            span = spans[name]
            start, stop = (0, span.end) if args.whole_runs else (span.start, span.stop)
            table.write(f"{name},{'whole run' if args.whole_runs else 'windows'},{span.ns(start):.3f},"
                        f"{span.ns(stop):.3f},{len(span.rises)},{100 * span.high() / (stop - start):.2f}\n")
    runs = {name: str(output / f"{name}.vcd") for name in runs}

    # Find the SRAMs, whose internal power is counted from the runs' transitions beside the timer's estimate
    first = next(iter(corners))
    try:
        masters = read_components(args.def_file)
        memory_tables = {corner: macro_energy.read_tables(paths) for corner, paths in corners.items()}
    except gate_netlist.Unreadable as error:
        print(f"power ratio: ERROR: {error}")
        return 2
    memories = {name: master for name, master in masters.items() if master in memory_tables[first]}
    if not memories:
        print(f"power ratio: ERROR: no instance of the DEF is a memory cell of the Liberty given")
        return 2
    counting = concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs)
    counts = {name: counting.submit(macro_energy.count_events, path, args.scope, memories, memory_tables[first])
              for name, path in runs.items()}

    # Annotate the activity and report the power of every instance at each corner
    failed = estimate_corners(args, corners, spefs, runs, output)

    # Collect the SRAMs' transitions
    events = {}
    for name, future in counts.items():
        try:
            events[name] = future.result()
        except gate_netlist.Unreadable as error:
            print(f"power ratio: ERROR: {error}")
            return 2
        _, span, counted, unknown, settled = events[name]
        print(f"power ratio: {name}: {counted} transitions of {len(memories)} SRAMs counted in {span / 1e6:.3f} us, "
              f"{unknown} undecided, {settled} from an unknown value", flush=True)
        if unknown > 0.005 * counted:
            print(f"power ratio: ERROR: {name}: more than 0.5% of the SRAMs' transitions are undecided")
            return 2
    counting.shutdown()

    # Find the pads, which the budget leaves out, and the unit of every cell
    try:
        cells = gate_netlist.read_liberty(corners[first])
        design = gate_netlist.Design(gate_netlist.read_verilog(args.netlist), cells)
    except gate_netlist.Unreadable as error:
        print(f"power ratio: ERROR: {error}")
        return 2
    pads = {name for name, master in masters.items() if master in cells and cells[master].pad}
    strangers = [name for name in masters if masters[name] in cells and name not in design.netlist.instances]
    if strangers:
        print(f"power ratio: ERROR: {len(strangers)} instances of the DEF are not in {args.netlist}, "
              f"such as {strangers[:5]}")
        return 2
    owners = attribute_units(design)

    # Read each corner's reports and check that they cover the netlist
    powers = {}
    memory_rows = []
    for corner in corners:
        if corner in failed:
            continue
        folder = output / corner
        try:
            reports = {name: read_instance_power(folder / f"{name}.json") for name in runs}
            annotations = {name: read_annotation(folder / f"{name}.annotation") for name in runs}
            parasitics = read_parasitics(folder / "parasitics.txt") if spefs else None
            counted = {name: macro_energy.price(events[name][0], events[name][1], memories, memory_tables[first],
                                                memory_tables[corner]) for name in runs}
        except gate_netlist.Unreadable as error:
            print(f"power ratio: ERROR: {corner}: {error}")
            failed.append(corner)
            continue

        # The SRAMs' internal power is the counted one; their leakage and output switching stay the timer's
        powers[corner] = {}
        for name, report in reports.items():
            absent = [memory for memory in memories if memory not in report]
            if absent:
                print(f"power ratio: ERROR: {corner}: the {name} report lacks SRAMs {absent[:3]}")
                failed.append(corner)
                break
            timer = sum(report[memory][1] for memory in memories)
            for memory in memories:
                memory_rows.append((corner, name, memory, memories[memory], counted[name][memory], report[memory][1]))
            print(f"power ratio: {corner}: {name}: SRAM internal power {1e3 * sum(counted[name].values()):.3f} mW "
                  f"counted transition by transition, against the timer's {1e3 * timer:.3f} mW")
            powers[corner][name] = {instance: total - (internal - counted[name][instance]
                                                       if instance in memories else 0.0)
                                    for instance, (total, internal) in report.items()}
        if corner in failed:
            del powers[corner]
            continue
        problems = []
        missing = [name for name in masters if name not in powers[corner]["full"] and masters[name] in cells]
        if missing:
            problems.append(f"{len(missing)} instances have no power, such as {missing[:5]}")
        for name, (annotated, unannotated) in annotations.items():
            print(f"power ratio: {corner}: {name}: {annotated} pins annotated from the VCD, {unannotated} not")
            if annotated == 0 or unannotated > 0.005 * (annotated + unannotated):
                problems.append(f"the {name} VCD does not match the netlist")
        if parasitics:
            nets, unannotated = parasitics
            print(f"power ratio: {corner}: {unannotated} loaded nets of {nets} lack parasitics in {spefs[corner]}")
            if unannotated > 0.005 * nets:
                problems.append(f"the parasitics of {spefs[corner]} do not match the design")
        for problem in problems:
            print(f"power ratio: ERROR: {corner}: {problem}")
        if problems:
            failed.append(corner)
            del powers[corner]

    # Sum the core cells and SRAMs by unit, load and corner
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    totals = collections.defaultdict(float)
    attributed = collections.defaultdict(float)
    for corner, loads in powers.items():
        for run, instances in loads.items():
            for instance, power in instances.items():
                if instance in pads:
                    continue
                unit = owners.get(instance, "(top)")
                units[unit][corner, run] += power
                totals[corner, run] += power
                if gate_netlist.unit_of(instance) == "(top)" and unit != "(top)":
                    attributed[corner, run] += power

    # Keep every core instance's power, for a split by unit or cell beyond the table below
    with open(output / "instances.csv", "w") as table:
        table.write("corner,run,instance,master,unit,power_mw\n")
        for corner, loads in powers.items():
            for run, instances in loads.items():
                for instance, power in sorted(instances.items()):
                    if instance not in pads:
                        table.write(f"{corner},{run},{instance},{masters.get(instance, '')},"
                                    f"{owners.get(instance, '(top)')},{1e3 * power:.6f}\n")
    print(f"power ratio: wrote the power of every core instance to {output / 'instances.csv'}")

    # Keep each SRAM's counted internal power beside the timer's, from which the sign-off configuration's added
    # SRAM power is renewed
    with open(output / "sram.csv", "w") as table:
        table.write("corner,run,instance,master,counted_mw,timer_mw\n")
        for corner, run, instance, master, counted_power, timer_power in memory_rows:
            if corner in powers:
                table.write(f"{corner},{run},{instance},{master},{1e3 * counted_power:.6f},{1e3 * timer_power:.6f}\n")
    print(f"power ratio: wrote each SRAM's counted and estimated internal power to {output / 'sram.csv'}")

    # Print one table in milliwatts, a column group for each corner
    if powers:
        shown = list(powers)
        width = max(len(name) for name in [*units, "unit"])
        group = 3 * 9 + 4
        print(f"{'':<{width}}" + "".join(f"  {corner:^{group}}" for corner in shown))
        print(f"{'unit (mW)':<{width}}" + "".join(f"  {'idle':>9}  {'partial':>9}  {'full':>9}" for _ in shown))
        order = sorted(units, key=lambda unit: -units[unit][shown[0], "full"])
        for name in order + ["total"]:
            row = totals if name == "total" else units[name]
            if all(abs(value) < 5e-7 for value in row.values()):
                continue
            print(f"{name:<{width}}" + "".join(f"  {1e3 * row[corner, 'idle']:>9.3f}  "
                                                 f"{1e3 * row[corner, 'partial']:>9.3f}  "
                                                 f"{1e3 * row[corner, 'full']:>9.3f}" for corner in shown))
        print(f"power ratio: {len(pads)} pad instances left out. Cells without a hierarchical name are counted in "
              f"the unit that they feed: " + ", ".join(f"{1e3 * attributed[corner, 'full']:.3f} mW at full load at "
                                                      f"{corner}" for corner in shown))

    # Judge the ratios at every corner
    verdict = 2 if failed else 0
    for corner in powers:
        for name, limit in (("idle", args.idle_limit), ("partial", args.partial_limit)):
            ratio = 100.0 * totals[corner, name] / totals[corner, "full"]
            result = "PASS" if ratio <= limit else "FAIL"
            verdict |= result == "FAIL"
            print(f"power ratio: {result}: {corner}: {name} {ratio:.1f}% of full load "
                  f"({1e3 * totals[corner, name]:.3f} of {1e3 * totals[corner, 'full']:.3f} mW), limit {limit:.0f}%")
    for corner in failed:
        print(f"power ratio: FAIL: {corner}: no estimate")
    print(f"power ratio: {'PASS' if verdict == 0 else 'FAIL'}: {len(corners) - len(failed)} of {len(corners)} "
          f"corners estimated, " + ("every one within both limits" if verdict == 0 else "see the lines above"))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
