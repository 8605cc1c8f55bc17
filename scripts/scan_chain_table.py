#!/usr/bin/env python3
# Scan chain table for the shift bench

import argparse
import fnmatch
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gate_netlist  # noqa: E402


def read_chain_list(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise gate_netlist.Unreadable(f"chain list {path}: {error}")
    for number, line in enumerate(lines, 1):
        word, _, value = line.partition(" ")
        value = value.replace("\\", "")
        if word == "chain":
            chains.append({"chain": int(value), "input": None, "cells": [], "output": None})
        elif word in ("in", "cell", "out") and chains:
            if word == "cell":
                chains[-1]["cells"].append(value)
            else:
                chains[-1]["input" if word == "in" else "output"] = value
        elif line.strip():
            raise gate_netlist.Unreadable(f"chain list {path}:{number}: cannot read '{line}'")
    for chain in chains:
        if chain["input"] is None or chain["output"] is None or not chain["cells"]:
            raise gate_netlist.Unreadable(f"chain list {path}: chain {chain['chain']} lacks its input, cells or output")
    return chains


def reference(net, netlist):
    """Write a hierarchical reference to a top-level net of the chip instance dut."""
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.widths:
        name, index = match.groups()
        return f"dut.{escape(name)}[{index}]"
    return f"dut.{escape(net)}"


def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description="Check a chain list against a stitched netlist and write the "
                                                 "table that the scan shift bench includes.")
    parser.add_argument("netlist", help="flat netlist with the scan chains stitched")
    parser.add_argument("chains", help="chain list: chain, in, cell and out lines")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells, pads or SRAMs")
    parser.add_argument("--exclude", nargs="+", default=["u_core.u_tap.*"], help="flops that no chain holds (globs)")
    parser.add_argument("--output", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    # Read the chain list and the netlist
    try:
        chains = read_chain_list(args.chains)
        count = sum(len(chain["cells"]) for chain in chains)
        print(f"scan table: {len(chains)} chains, {count} cells in {args.chains}")
        cells = gate_netlist.read_liberty(args.liberty)
        netlist = gate_netlist.read_verilog(args.netlist)
        design = gate_netlist.Design(netlist, cells)
    except gate_netlist.Unreadable as error:
        print(f"scan table: ERROR: {error}")
        return 2
    print(f"scan table: {len(netlist.instances)} instances in {args.netlist}")
    errors = []

    # Match every flop outside the exclusion to exactly one chain place
    flops = {instance.name: (instance, clock_pin, inverted) for instance, clock_pin, inverted in design.flops()}
    placed = {}
    for chain in chains:
        for position, name in enumerate(chain["cells"]):
            if name in placed:
                errors.append(f"{name} is in chain {placed[name][0]} and chain {chain['chain']}")
            placed[name] = (chain["chain"], position)
            if name not in flops:
                errors.append(f"chain {chain['chain']} lists {name}, which is no flip-flop of the netlist")
    left_out = {pattern: 0 for pattern in args.exclude}
    unchained = []
    for name in flops:
        if name in placed:
            continue
        pattern = next((pattern for pattern in args.exclude if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern is None:
            unchained.append(name)
        else:
            left_out[pattern] += 1
    for pattern, number in left_out.items():
        print(f"scan table: {number} flops left out of the chains by {pattern}")
    for name in unchained[:10]:
        errors.append(f"{name} is on no chain")
    if len(unchained) > 10:
        errors.append(f"{len(unchained) - 10} more flops are on no chain")

    # Find each chain's pins and its cells' clock edges
    numbers = sorted(chain["chain"] for chain in chains)
    if numbers != list(range(len(chains))):
        errors.append(f"chains are numbered {numbers}, not 0 to {len(chains) - 1}")
    table = []
    for chain in chains:
        number = chain["chain"]
        if design.source(chain["input"]) != ("port", f"link_data[{number}]"):
            errors.append(f"chain {number} enters on net {chain['input']}, "
                          f"which is not behind the link_data[{number}] pad")
        if design.source(f"out_data[{number}]") != ("instance", chain["output"]):
            errors.append(f"chain {number} leaves through {chain['output']}, "
                          f"which does not drive the out_data[{number}] pad")

        edges = []
        references = []
        previous = ("port", f"link_data[{number}]")
        for name in chain["cells"]:
            if name not in flops:
                edges.append(0)
                references.append("1'bx")
                previous = ("instance", name)
                continue
            instance, clock_pin, inverted = flops[name]

            # Find the clock edge from the polarity at the clock port
            roots = design.trace_clock(design.pin_net(instance, clock_pin), through_gates=True, inverted=inverted)
            kinds = {kind for kind, _, _ in roots}
            polarities = {root_inverted for _, _, root_inverted in roots}
            if kinds != {"port"} or len(polarities) != 1:
                errors.append(f"cannot tell the clock edge of {name}: {roots}")
            edges.append(0 if polarities == {False} else 1)

            # Check the stitch from the previous cell
            scan_data = design.pin_net(instance, "SCD")
            if scan_data is None or design.source(scan_data) != previous:
                errors.append(f"chain {number}: {name} takes its scan data from {scan_data}, not from {previous[1]}")
            previous = ("instance", name)
            output = design.pin_net(instance, "Q")
            if output is None:
                errors.append(f"chain {number}: {name} has no Q net")
                references.append("1'bx")
            else:
                references.append(reference(output, netlist))

        # Check the end of the chain at the scan output mux
        mux = netlist.instances.get(chain["output"])
        tail = design.pin_net(mux, "A1") if mux else None
        if tail is None or design.source(tail) != previous:
            errors.append(f"chain {number}: the test input of {chain['output']} does not come from {previous[1]}")

        # Falling-edge flops must lead their chain
        if 1 in edges and 0 in edges and edges.index(0) < len(edges) - 1 - edges[::-1].index(1):
            errors.append(f"chain {number} has a falling-edge flop after a rising-edge one")

        # Find the cycle in which each cell takes a bit driven a quarter period after a rising edge. Time counts
        # half periods from that rising edge, so rising edges come at even counts and falling edges at odd ones.
        delays = []
        time = 0.5
        for falling in edges:
            edge = int(time) + 1
            if edge % 2 != falling:
                edge += 1
            time = edge
            delays.append((edge + 1) // 2)
        table.append({"chain": number, "cells": chain["cells"], "delays": delays, "references": references})
        print(f"scan table: chain {number}: {len(chain['cells'])} cells, {sum(edges)} on falling edges, "
              f"shift latency {delays[-1]} cycles")

    for message in errors[:30]:
        print(f"scan table: ERROR: {message}")
    if errors:
        print(f"scan table: FAIL: {len(errors)} errors between {args.chains} and {args.netlist}")
        return 1

    # Write the include
    table.sort(key=lambda entry: entry["chain"])
    longest = max(len(entry["cells"]) for entry in table)
    lines = [f"// Scan chains of {args.netlist}, from {args.chains}", ""]
    lines.append(f"localparam int CHAIN_COUNT = {len(table)};")
    lines.append(f"localparam int MAX_CELLS = {longest};")
    lines.append(f"localparam int CHAIN_CELLS [CHAIN_COUNT] = "
                 f"'{{{', '.join(str(len(entry['cells'])) for entry in table)}}};")
    lines.append(f"localparam int CHAIN_LATENCY [CHAIN_COUNT] = "
                 f"'{{{', '.join(str(entry['delays'][-1]) for entry in table)}}};")
    rows = []
    for entry in table:
        padded = entry["delays"] + [0] * (longest - len(entry["delays"]))
        rows.append("  '{" + ", ".join(str(delay) for delay in padded) + "}")
    lines.append("localparam int CELL_DELAY [CHAIN_COUNT][MAX_CELLS] = '{")
    lines.append(",\n".join(rows))
    lines.append("};")
    lines.append("")
    lines.append("function automatic string cell_name(input int chain, input int position);")
    lines.append("  case ({chain[7:0], position[15:0]})")
    for entry in table:
        for position, name in enumerate(entry["cells"]):
            lines.append(f"    {{8'd{entry['chain']}, 16'd{position}}}: return \"{name}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic read_cells(output logic [MAX_CELLS-1:0] state [CHAIN_COUNT]);")
    lines.append("  foreach (state[chain]) state[chain] = '0;")
    for entry in table:
        for position, target in enumerate(entry["references"]):
            lines.append(f"  state[{entry['chain']}][{position}] = {target};")
    lines.append("endtask")
    try:
        pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"scan table: ERROR: {error}")
        return 2
    print(f"scan table: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
