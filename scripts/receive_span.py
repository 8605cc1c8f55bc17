#!/usr/bin/env python3
# Span of a run's receive windows

import argparse
import json
import pathlib
import re
import sys
import tomllib

import gate_netlist

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


class Span:
    """Edges of one signal in a VCD, in the VCD's own time steps, and the length of a time step in ps."""

    def __init__(self, rises, falls, step_ps, end):
        self.rises = rises
        self.falls = falls
        self.step_ps = step_ps
        self.end = end

    @property
    def start(self):
        return self.rises[0]

    @property
    def stop(self):
        return self.falls[-1]

    def high(self):
        return sum(fall - rise for rise, fall in zip(self.rises, self.falls))

    def ns(self, time):
        return time * self.step_ps / 1e3


def read_timescale(text, path):
    match = re.match(r"\s*(1|10|100)\s*(fs|ps|ns|us|ms|s)\s*$", text)
    if not match:
        raise gate_netlist.Unreadable(f"VCD {path}: cannot read timescale '{text.strip()}'")
    return int(match.group(1)) * UNITS_PS[match.group(2)]


class Watch:
    """Follow the header of a VCD: its timescale, and the identifier of one variable directly inside a scope."""

    def __init__(self, path, scope, signal):
        self.path = path
        self.wanted = [part for part in re.split(r"[/.]", scope) if part]
        self.signal = signal
        self.stack = []
        self.code = None
        self.step_ps = None
        self.timescale = None

    def header(self, line):
        if self.timescale is not None:
            self.timescale += " " + line
            if "$end" in self.timescale:
                self.step_ps = read_timescale(self.timescale.replace("$timescale", "").replace("$end", ""),
                                              self.path)
                self.timescale = None
        elif line.startswith("$timescale"):
            self.timescale = line
            self.header("")
        elif line.startswith("$scope"):
            self.stack.append(line.split()[2])
        elif line.startswith("$upscope"):
            self.stack.pop()
        elif line.startswith("$var") and self.stack == self.wanted:
            fields = line.split()
            if fields[4] == self.signal and fields[2] == "1":
                self.code = fields[3]

    def finish(self):
        if self.step_ps is None:
            raise gate_netlist.Unreadable(f"VCD {self.path}: no timescale")
        if self.code is None:
            raise gate_netlist.Unreadable(f"VCD {self.path}: no one-bit variable {self.signal} directly inside "
                                          f"{'/'.join(self.wanted)}")


class Edges:
    """Collect the rising and falling edges of one variable from the value changes of a VCD."""

    def __init__(self, code):
        self.code = code
        self.value = None
        self.rises = []
        self.falls = []

    def change(self, time, value):
        if self.value == "0" and value == "1":
            self.rises.append(time)
        elif self.value == "1" and value == "0":
            self.falls.append(time)
        self.value = value

    def span(self, watch, end, run):
        """The span from the first rise to the last fall, which must close every window that opened."""
        if not self.rises or not self.falls:
            raise gate_netlist.Unreadable(f"{run}: {watch.signal} rises {len(self.rises)} times and falls "
                                          f"{len(self.falls)} times in {watch.path}, so the run has no whole window")
        if len(self.rises) != len(self.falls) or any(rise >= fall for rise, fall in zip(self.rises, self.falls)):
            raise gate_netlist.Unreadable(f"{run}: {watch.signal} rises {len(self.rises)} times and falls "
                                          f"{len(self.falls)} times in {watch.path}, so an edge is missing")
        return Span(self.rises, self.falls, watch.step_ps, end)


def find_span(path, scope="paut_tb/dut", signal="rx_active", run="run"):
    """Read a VCD for the edges of a signal directly inside a scope, and return its Span."""
    watch = Watch(path, scope, signal)
    try:
        with open(path) as vcd:
            for line in vcd:
                if line.startswith("$enddefinitions"):
                    break
                watch.header(line)
            watch.finish()
            edges = Edges(watch.code)
            code = watch.code
            now = 0
            for line in vcd:
                head = line[:1]
                if head == "#":
                    now = int(line[1:])
                elif head in "01xXzZ" and line[1:].strip() == code:
                    edges.change(now, head.lower())
    except (OSError, ValueError, IndexError) as error:
        raise gate_netlist.Unreadable(f"VCD {path}: {error}")
    return edges.span(watch, now, run)


def crop_vcd(source, target, start, stop):
    """Copy the part of a VCD from time start to time stop, shifted to start at 0. Every variable's value at start
    becomes its starting value, and the changes after start up to stop follow, so that a reader that divides by the
    last time step sees the span alone."""
    values = {}
    written = None
    try:
        with open(source) as vcd, open(target, "w") as out:
            for line in vcd:
                out.write(line)
                if line.startswith("$enddefinitions"):
                    break
            now = 0
            for line in vcd:
                head = line[:1]
                if head == "#":
                    now = int(line[1:])
                    if now > stop:
                        break
                    if now > start:
                        if written is None:
                            out.write("#0\n$dumpvars\n")
                            out.writelines(values.values())
                            out.write("$end\n")
                        written = now - start
                        out.write(f"#{written}\n")
                    continue
                if head in "01xXzZ":
                    code = line[1:].strip()
                elif head in "bBrR":
                    code = line.split()[1]
                else:
                    continue
                if written is None:
                    values[code] = line
                else:
                    out.write(line)
            if written is None:
                out.write("#0\n$dumpvars\n")
                out.writelines(values.values())
                out.write("$end\n")
            if written != stop - start:
                out.write(f"#{stop - start}\n")
    except (OSError, ValueError, IndexError) as error:
        raise gate_netlist.Unreadable(f"VCD {source}: {error}")


def core_period_ns(design):
    """The core clock's period from the design's description."""
    try:
        clocks = json.loads(pathlib.Path(design).read_text())["clocks"]
        return next(float(clock["period_ns"]) for clock in clocks if clock["port"] == "clk")
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise gate_netlist.Unreadable(f"{design}: no period of clk: {error}")


def configured_span(config, overrides):
    """The power table's from_ns and to_ns of a sign-off configuration, each unless an override is given."""
    try:
        table = tomllib.loads(pathlib.Path(config).read_text()).get("power", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise gate_netlist.Unreadable(f"{config}: {error}")
    values = []
    for key, override in zip(("from_ns", "to_ns"), overrides):
        value = table.get(key) if override is None else override
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise gate_netlist.Unreadable(f"{config}: the power table has no time for {key}, but {value!r}")
        values.append(float(value))
    return values


def main():
    parser = argparse.ArgumentParser(description="Compare the power table's span of a sign-off configuration with "
                                                 "the receive windows of the workload's VCD")
    parser.add_argument("vcd", help="VCD of the workload run on the final netlist")
    parser.add_argument("--config", required=True, help="sign-off configuration with a power table")
    parser.add_argument("--design", default="design.json", help="design description with the core clock")
    parser.add_argument("--scope", default="paut_tb/dut", help="chip instance in the VCD")
    parser.add_argument("--from-ns", type=float, help="take this start instead of the configuration's")
    parser.add_argument("--to-ns", type=float, help="take this end instead of the configuration's")
    parser.add_argument("--shift-from-cycles", type=float, default=0.0,
                        help="move the start by this many core cycles, to see a wrong start refused")
    args = parser.parse_args()

    try:
        period = core_period_ns(args.design)
        configured = configured_span(args.config, (args.from_ns, args.to_ns))
        configured[0] += args.shift_from_cycles * period
        print(f"power span: reading {args.vcd} for rx_active", flush=True)
        span = find_span(args.vcd, args.scope, run="workload")
    except gate_netlist.Unreadable as error:
        print(f"power span: ERROR: {error}")
        return 2

    found = (span.ns(span.start), span.ns(span.stop))
    print(f"power span: {len(span.rises)} windows, rx_active rises first at {found[0]:.3f} ns and falls last at "
          f"{found[1]:.3f} ns, {found[1] - found[0]:.3f} ns with rx_active high for "
          f"{100 * span.high() / (span.stop - span.start):.1f}% of it")
    verdict = 0
    for name, value, time in zip(("from_ns", "to_ns"), configured, found):
        difference = value - time
        result = "PASS" if abs(difference) <= period else "FAIL"
        verdict |= result == "FAIL"
        print(f"power span: {result}: {name} {value:.3f} ns, {difference:+.3f} ns from the VCD's, one core cycle "
              f"({period} ns) allowed")
    print(f"power span: {'PASS' if verdict == 0 else 'FAIL'}: {args.config} "
          + ("takes the workload's windows" if verdict == 0 else "does not take the workload's windows"))
    return verdict


if __name__ == "__main__":
    sys.exit(main())
