#!/usr/bin/env python3
# Supply current around receive window edges

import argparse
import concurrent.futures
import pathlib
import re
import sys

import gate_netlist
import macro_energy

PERIOD_PS = 8700


def read_header(vcd):
    """Return the header lines and the identifier of a top-level variable by name."""
    header = []
    codes = {}
    depth = 0
    for line in vcd:
        header.append(line)
        if line.startswith("$scope"):
            depth += 1
        elif line.startswith("$upscope"):
            depth -= 1
        elif line.startswith("$var") and depth == 2:
            fields = line.split()
            codes[fields[4]] = fields[3]
        elif line.startswith("$enddefinitions"):
            return header, codes
    sys.exit("supply step: no end of definitions in the VCD")


def find_edges(path, code):
    """Return the times of the rising and falling edges of one variable."""
    rising, falling = [], []
    now = 0
    value = None
    with open(path) as vcd:
        read_header(vcd)
        for line in vcd:
            if line.startswith("#"):
                now = int(line[1:])
            elif line[0] in "01" and line[1:].strip() == code:
                if value == "0" and line[0] == "1":
                    rising.append(now)
                if value == "1" and line[0] == "0":
                    falling.append(now)
                value = line[0]
    return rising, falling


def write_slices(path, slices, folder):
    """Cut the VCD into time slices, each starting with every variable's value at its start."""
    values = {}
    pending = sorted(slices, key=lambda entry: entry[1])
    opened = []
    last = 0
    with open(path) as vcd:
        header, _ = read_header(vcd)
        for line in vcd:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                last = time

                # Close the slices that end by now, and open those that start by now
                for entry in [entry for entry in opened if entry[2] <= time]:
                    entry[0].write(f"#{entry[2]}\n")
                    entry[0].close()
                    opened.remove(entry)
                while pending and pending[0][1] <= time:
                    name, start, end = pending.pop(0)
                    out = open(folder / f"{name}.vcd", "w")
                    out.writelines(header)
                    out.write(f"#{start}\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    opened.append([out, start, end])
                for entry in opened:
                    if entry[1] < time:
                        entry[0].write(line)
                continue
            if head in "01xXzZ":
                values[line[1:].strip()] = line
            elif head in "bBrR":
                values[line.split()[1]] = line
            else:
                continue
            for entry in opened:
                entry[0].write(line)
    for entry in opened:
        entry[0].write(f"#{max(entry[2], last)}\n")
        entry[0].close()
    if pending:
        sys.exit(f"supply step: {len(pending)} slices lie beyond the end of {path}")


def memory_instances(def_path, tables):
    """The SRAM instances of a DEF, by the memory cells of the given tables."""
    try:
        text = open(def_path).read()
    except OSError as error:
        sys.exit(f"supply step: cannot read {def_path}: {error}")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"supply step: no COMPONENTS in {def_path}")
    found = {match.group(1).replace("\\", ""): match.group(2)
             for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)}
    memories = {name: cell for name, cell in found.items() if cell in tables}
    if not memories:
        sys.exit(f"supply step: no SRAM instance in {def_path}")
    return memories


def count_slices(slices, names, memories, tables):
    """Count the SRAMs' transitions in each slice's VCD, a few slices at a time."""
    counts = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=4) as pool:
        futures = {name: pool.submit(macro_energy.count_events, str(pathlib.Path(slices) / f"{name}.vcd"),
                                     "paut_tb/dut", memories, tables) for name in names}
        for name, future in futures.items():
            try:
                counts[name] = future.result()
            except gate_netlist.Unreadable as error:
                sys.exit(f"supply step: {error}")
            events, span, counted, unknown, settled = counts[name]
            if unknown > 0.005 * max(counted, 1):
                sys.exit(f"supply step: {name}: {unknown} of the SRAMs' transitions are undecided")
    return counts


def summarize(logs, voltages, pads, slices, def_path, liberty):
    """Print the settled levels, the step and the fastest change of each corner's slices. The SRAMs' internal
    power of each slice is replaced by the energy of their counted transitions, at each corner's Liberty."""
    failed = False
    corners = {}
    for entry in liberty:
        corner, separator, path = entry.partition(":")
        if not separator:
            sys.exit(f"supply step: --liberty {entry}: expected CORNER:PATH")
        corners.setdefault(corner, []).append(path)
    missing = [log for log in logs if pathlib.Path(log).stem not in corners]
    if missing:
        sys.exit(f"supply step: no SRAM Liberty for {', '.join(missing)}")
    try:
        tables = {corner: macro_energy.read_tables(paths) for corner, paths in corners.items()}
    except gate_netlist.Unreadable as error:
        sys.exit(f"supply step: {error}")
    reference = tables[pathlib.Path(logs[0]).stem]
    memories = memory_instances(def_path, reference)
    counts = None
    for log, voltage in zip(logs, voltages):
        corner = pathlib.Path(log).stem
        power = {}
        timer = {}
        for line in open(log):
            if match := re.match(r"slice (\S+) core (\S+) mW pads (\S+) mW sram_internal (\S+) mW", line):
                power[match.group(1)] = float(match.group(2))
                timer[match.group(1)] = float(match.group(4))
        if counts is None:
            counts = count_slices(slices, sorted(power), memories, reference)
            print(f"supply step: counted the transitions of {len(memories)} SRAMs in {len(counts)} slices")
        counted = {}
        try:
            for name in power:
                events, span = counts[name][:2]
                counted[name] = 1e3 * sum(macro_energy.price(events, span, memories, reference,
                                                             tables[corner]).values())
                power[name] += counted[name] - timer[name]
        except (KeyError, gate_netlist.Unreadable) as error:
            print(f"supply step: ERROR: {corner}: cannot price the SRAMs of every slice: {error}")
            failed = True
            continue
        if "settled_window" in power:
            print(f"supply step: {corner}: SRAM internal power in back-to-back windows {counted['settled_window']:.1f} "
                  f"mW counted transition by transition, against the timer's {timer['settled_window']:.1f} mW")
        needed = {"settled_idle", "settled_window", "settled_after"}
        if not needed <= set(power) or not any(name.startswith("open_") for name in power):
            print(f"supply step: ERROR: {log} lacks slices")
            failed = True
            continue
        step = (power["settled_window"] - power["settled_after"]) / voltage
        print(f"supply step: {corner}: core {power['settled_idle']:.1f} mW before the first window, "
              f"{power['settled_window']:.1f} mW in back-to-back windows, {power['settled_after']:.1f} mW after")
        print(f"supply step: {corner}: step {step:.1f} mA on VDD at {voltage} V, {step / pads:.1f} mA for each of "
              f"{pads} VDD pads")
        for edge in ("open", "close"):
            names = sorted((name for name in power if name.startswith(edge + "_")), key=lambda name: int(name[len(edge) + 1:]))
            values = [power[name] for name in names]
            changes = [(values[index + 1] - values[index], names[index + 1]) for index in range(len(values) - 1)]
            change, name = max(changes, key=lambda item: abs(item[0]))
            slice_ns = (int(names[1][len(edge) + 1:]) - int(names[0][len(edge) + 1:])) * PERIOD_PS / 1000
            print(f"supply step: {corner}: {edge}: {' '.join(f'{value:.0f}' for value in values)} mW; largest change "
                  f"{change:+.1f} mW at {name}, {change / voltage / slice_ns:+.2f} mA/ns on VDD")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", nargs="?", help="a VCD already filtered to the chip's scope")
    parser.add_argument("--summary", nargs="+", help="summarize these corner logs instead of cutting slices")
    parser.add_argument("--voltages", nargs="+", type=float, help="the VDD of each summarized corner")
    parser.add_argument("--pads", type=int, default=5, help="VDD pads")
    parser.add_argument("--open-window", type=int, default=0, help="the window whose opening is cut, from 0")
    parser.add_argument("--close-window", type=int, default=0, help="the window whose closing is cut, from 0")
    parser.add_argument("--slice", type=int, default=2, help="cycles in a slice")
    parser.add_argument("--before", type=int, default=16, help="cycles before each edge")
    parser.add_argument("--after", type=int, default=48, help="cycles after each edge")
    parser.add_argument("--output")
    parser.add_argument("--slices", help="the folder of the slices' VCDs, for the summary")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, whose SRAMs the summary counts")
    parser.add_argument("--liberty", action="append", default=[],
                        help="CORNER:LIBERTY of the SRAMs, the corner named as its log is")
    arguments = parser.parse_args()
    if arguments.summary:
        if not arguments.voltages or len(arguments.voltages) != len(arguments.summary):
            sys.exit("supply step: give one voltage for each log")
        if not arguments.slices or not arguments.def_path:
            sys.exit("supply step: the summary needs --slices and --def")
        summarize(arguments.summary, arguments.voltages, arguments.pads, arguments.slices, arguments.def_path,
                  arguments.liberty)
        return
    if not arguments.vcd or not arguments.output:
        sys.exit("supply step: give a VCD and an output folder")
    folder = pathlib.Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)

    # Find the window's edges on rx_active
    with open(arguments.vcd) as vcd:
        _, codes = read_header(vcd)
    if "rx_active" not in codes:
        sys.exit("supply step: no rx_active at the chip's top in the VCD")
    rising, falling = find_edges(arguments.vcd, codes["rx_active"])
    print(f"supply step: {len(rising)} windows open and {len(falling)} close in {arguments.vcd}")
    if max(arguments.open_window, arguments.close_window) >= min(len(rising), len(falling)):
        sys.exit("supply step: the VCD has fewer windows than asked for")
    edges = {"open": rising[arguments.open_window], "close": falling[arguments.close_window]}

    # Cut slices around each edge, with longer spans before and after for the settled levels
    slices = []
    step = arguments.slice * PERIOD_PS
    for edge, time in edges.items():
        for first in range(-arguments.before, arguments.after, arguments.slice):
            slices.append((f"{edge}_{first:+04d}", time + first * PERIOD_PS, time + first * PERIOD_PS + step))
    slices.append(("settled_idle", edges["open"] - 200 * PERIOD_PS, edges["open"] - 40 * PERIOD_PS))
    slices.append(("settled_window", edges["open"] + 100 * PERIOD_PS, edges["close"] - 20 * PERIOD_PS))
    slices.append(("settled_after", edges["close"] + 60 * PERIOD_PS, edges["close"] + 160 * PERIOD_PS))
    write_slices(arguments.vcd, slices, folder)
    print(f"supply step: wrote {len(slices)} slices to {folder}: window {arguments.open_window} opens at "
          f"{edges['open'] / 1000:.1f} ns, window {arguments.close_window} closes at {edges['close'] / 1000:.1f} ns")
    (folder / "runs.txt").write_text(" ".join(f"{name} {folder / (name + '.vcd')}" for name, _, _ in slices) + "\n")


if __name__ == "__main__":
    main()
