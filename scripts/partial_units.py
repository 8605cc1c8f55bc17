#!/usr/bin/env python3
# Partial load by unit against the work that it needs

import argparse
import collections
import concurrent.futures
import csv
import pathlib
import re
import sys

import gate_netlist
import macro_energy

# Units of the table, with the power check's units that make them up
GROUPS = [
    ("link receiver", ["u_core.u_link_rx", "u_core.u_link_clock_mux", "u_core.u_reset_sync_link"]),
    ("crossbar", ["u_core.u_xbar"]),
    ("delay stage", ["u_core.u_delay"]),
    ("law memory", ["u_core.u_law"]),
    ("line former", ["u_core.u_line"]),
    ("trackers", ["u_core.g_line[*].u_track", "u_core.u_track_hold_gate"]),
    ("output path", ["u_core.u_packer", "u_core.u_obuf", "u_core.u_olink", "u_core.u_scan_out_mux"]),
    ("control and test", ["u_core.u_cfg", "u_core.u_readback", "u_core.u_shot", "u_core.u_tap", "u_core.u_mbist",
                          "u_core.u_reset_sync_core", "u_core", "(top)"]),
]
CLOCK_ROOT = "ungated clock root"


def read_instances(path, corner):
    """Power in mW of each core instance by run at one corner, with its unit."""
    power = collections.defaultdict(dict)
    units = {}
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                if row["corner"] == corner:
                    power[row["run"]][row["instance"]] = float(row["power_mw"])
                    units[row["instance"]] = row["unit"]
    except (OSError, KeyError, ValueError) as error:
        raise gate_netlist.Unreadable(f"instance table {path}: {error}")
    if not {"partial", "full"} <= set(power):
        raise gate_netlist.Unreadable(f"instance table {path}: no partial and full runs at corner {corner}")
    return power, units


def clock_root(design, start):
    """The buffers and inverters that carry the clock from a net to its gates and registers, none of them behind a
    clock gate."""
    loads = collections.defaultdict(list)
    for instance in design.netlist.instances.values():
        cell = design.cells.get(instance.master)
        if cell is None:
            continue
        for pin, bits in instance.connections.items():
            if cell.directions.get(pin) == "input":
                for net in bits:
                    loads[net].append(instance)
    aliased = collections.defaultdict(list)
    for left, right in design.aliases.items():
        aliased[right].append(left)

    found = set()
    queue = collections.deque([start])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        queue.extend(aliased[net])
        for instance in loads[net]:
            cell = design.cells[instance.master]
            paths = design.passes(instance.master)
            if cell.gate_out_pin or cell.flop_clock or cell.latch or paths is None or len(paths) != 1:
                continue
            if instance.name in found:
                continue
            found.add(instance.name)
            for pin in cell.outputs():
                output = design.pin_net(instance, pin)
                if output is not None:
                    queue.append(output)
    return found


def access_counts(vcd, scope, memories, tables):
    """Reads and writes of each SRAM in a VCD, from the clock edges that the Liberty prices as accesses, and the
    VCD's time span in ps."""
    events, span = macro_energy.count_events(vcd, scope, memories, tables)[:2]
    return count_accesses(events, memories, tables), span


def count_accesses(events, memories, tables):
    """Reads and writes of each SRAM from its counted clock edges."""
    counts = collections.Counter()
    for (instance, bit, index, rising), number in events.items():
        if not rising or "BIST" in bit or not bit.endswith("CLK"):
            continue
        text = tables[memories[instance]].pins[bit][index][0]
        asserted = {token for token in re.findall(r"!?\w+", text) if not token.startswith("!")}
        port = bit.split("_")[0]
        if f"{port}_MEN" not in asserted:
            continue
        if f"{port}_REN" in asserted:
            counts[instance, "read"] += number
        if f"{port}_WEN" in asserted:
            counts[instance, "write"] += number
    return counts


def count_words(path):
    """Expected output words of a case."""
    try:
        return sum(1 for line in open(path) if line.strip() and not line.startswith("//"))
    except OSError as error:
        raise gate_netlist.Unreadable(f"case {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Partial-load power of each unit beside the share of its "
                                                 "full-load work that the partial load needs")
    parser.add_argument("netlist", help="Verilog netlist of the measured layout")
    parser.add_argument("--report", required=True, help="folder of the power check's reports")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell of the netlist")
    parser.add_argument("--corner", default="slow", help="corner of the table")
    parser.add_argument("--clock-pad", default="u_pad_clk", help="pad of the core clock")
    parser.add_argument("--scope", default="paut_tb/dut", help="chip instance in the VCDs")
    parser.add_argument("--cases", default="tests/cases", help="folder of the test cases")
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    try:
        print("partial units: reading the instance powers", flush=True)
        power, units = read_instances(report / "instances.csv", args.corner)
        cells = gate_netlist.read_liberty(args.liberty)
        design = gate_netlist.Design(gate_netlist.read_verilog(args.netlist), cells)
        pad = design.netlist.instances.get(args.clock_pad)
        if pad is None:
            raise gate_netlist.Unreadable(f"no clock pad {args.clock_pad} in {args.netlist}")
        start = design.pin_net(pad, "p2c")
        root = clock_root(design, start)
        if not root:
            raise gate_netlist.Unreadable(f"no buffer behind {args.clock_pad}")
        print(f"partial units: {len(root)} buffers and inverters carry the core clock ahead of its gates", flush=True)

        # Count the SRAMs' accesses in both runs
        tables = macro_energy.read_tables(args.liberty)
        memories = {name: instance.master for name, instance in design.netlist.instances.items()
                    if instance.master in tables}
        print("partial units: counting SRAM accesses in partial.vcd and full.vcd", flush=True)
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            futures = {run: pool.submit(access_counts, str(report / f"{run}.vcd"), args.scope, memories, tables)
                       for run in ("partial", "full")}
            results = {run: future.result() for run, future in futures.items()}
        accesses = {run: result[0] for run, result in results.items()}
        spans = {run: result[1] for run, result in results.items()}
        print(f"partial units: partial load over {spans['partial'] / 1e3:.1f} ns, full load over "
              f"{spans['full'] / 1e3:.1f} ns, as the power check took them", flush=True)
        words = {run: count_words(pathlib.Path(args.cases) / case / "expected.hex")
                 for run, case in (("partial", "partial"), ("full", "workload"))}
    except gate_netlist.Unreadable as error:
        print(f"partial units: ERROR: {error}")
        return 2

    # Sum each group, the clock root apart
    def group_of(instance):
        if instance in root:
            return CLOCK_ROOT
        unit = units.get(instance, "(top)")
        for name, members in GROUPS:
            if unit in members:
                return name
        return None

    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    memory_power = collections.defaultdict(lambda: collections.defaultdict(float))
    for run in ("partial", "full"):
        for instance, value in power[run].items():
            group = group_of(instance)
            if group is None:
                print(f"partial units: ERROR: {instance} of unit {units.get(instance)} belongs to no group")
                return 2
            sums[group][run] += value
            if instance in memories:
                memory_power[group][run] += value

    def memory_accesses(prefix, run, kind=None):
        return sum(number for (instance, access), number in accesses[run].items()
                   if instance.startswith(prefix) and (kind is None or access == kind))

    # Work that the partial load needs: elements 0 to 7 of 16 and line 0 of 4. The RTL reads and writes only the
    # words of enabled elements, lines and sub-apertures, so the SRAMs' counted accesses are the needed ones. Work is
    # compared per unit of time, since the power check takes each load over its own span.
    stretch = spans["full"] / spans["partial"]

    def access_share(prefix):
        full = memory_accesses(prefix, "full")
        if full == 0:
            raise gate_netlist.Unreadable(f"no SRAM access of {prefix} in the full load")
        return stretch * memory_accesses(prefix, "partial") / full

    elements, lines = 8 / 16, 1 / 4
    try:
        law_needed = access_share("u_core.u_law")
        sum_needed = access_share("u_core.u_line")
        lane_needed = access_share("u_core.u_delay")
    except gate_netlist.Unreadable as error:
        print(f"partial units: ERROR: {error}")
        return 2
    line_memory = memory_power["line former"]["full"] / sums["line former"]["full"]
    line_needed = line_memory * sum_needed + (1 - line_memory) * lines
    delay_memory = memory_power["delay stage"]["full"] / sums["delay stage"]["full"]
    delay_needed = delay_memory * lane_needed + (1 - delay_memory) * elements
    shares = {
        "link receiver": (1.0, "every beat of the same link schedule"),
        "crossbar": (elements, "8 of 16 channels"),
        "delay stage": (delay_needed, f"SRAM accesses {100 * lane_needed:.1f}% ({100 * delay_memory:.0f}% of its "
                                      f"power), lanes of 8 of 16 elements"),
        "law memory": (law_needed, f"SRAM accesses, words of enabled elements and lines"),
        "line former": (line_needed, f"SRAM accesses {100 * sum_needed:.1f}% ({100 * line_memory:.0f}% of its "
                                     f"power), MACs of 1 of 4 lines"),
        "trackers": (lines, "1 of 4 lines"),
        "output path": (stretch * words["partial"] / words["full"], f"{words['partial']} of {words['full']} output "
                                                                      f"words"),
        "control and test": (1.0, "every window and packet"),
        CLOCK_ROOT: (1.0, "every cycle"),
    }

    # Print the table at the chosen corner
    total_partial = sum(group["partial"] for group in sums.values())
    total_full = sum(group["full"] for group in sums.values())
    ideal = 0.0
    print(f"partial units: {args.corner} corner, core cells and SRAMs in mW")
    print(f"{'unit':<20} {'full':>8} {'partial':>8} {'measured':>9} {'needed':>7}  basis")
    for name in [name for name, _ in GROUPS] + [CLOCK_ROOT]:
        full, partial = sums[name]["full"], sums[name]["partial"]
        share, basis = shares[name]
        ideal += share * full
        print(f"{name:<20} {full:>8.3f} {partial:>8.3f} {100 * partial / full:>8.1f}% {100 * share:>6.1f}%  {basis}")
    print(f"{'total':<20} {total_full:>8.3f} {total_partial:>8.3f} {100 * total_partial / total_full:>8.1f}% "
          f"{100 * ideal / total_full:>6.1f}%")
    for prefix in ("u_core.u_delay", "u_core.u_law", "u_core.u_line", "u_core.u_obuf"):
        counted = {run: memory_accesses(prefix, run) for run in ("partial", "full")}
        kinds = {run: f"{memory_accesses(prefix, run, 'read')} reads, {memory_accesses(prefix, run, 'write')} writes"
                 for run in ("partial", "full")}
        print(f"partial units: SRAM accesses of {prefix}: partial {kinds['partial']}, full {kinds['full']} "
              f"({100 * stretch * counted['partial'] / max(counted['full'], 1):.1f}% per unit of time)")
    print(f"partial units: if every unit drew only the share of its full load that its work needs, the partial load "
          f"would be {100 * ideal / total_full:.1f}% of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
