#!/usr/bin/env python3
# Clock-gated flip-flop count

import argparse
import collections
import fnmatch
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gate_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count the flip-flops whose clock comes from a clock gate.")
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file of cells, pads or SRAMs")
    parser.add_argument("--target", type=float, default=90.0, help="least gated share in percent")
    parser.add_argument("--apart", nargs="*", default=[], help="flops counted apart from the functional ones (globs)")
    args = parser.parse_args()

    # Read the cells and the netlist
    try:
        print(f"gated flops: reading {len(args.liberty)} Liberty files")
        cells = gate_netlist.read_liberty(args.liberty)
        print(f"gated flops: reading {args.netlist}")
        netlist = gate_netlist.read_verilog(args.netlist)
        design = gate_netlist.Design(netlist, cells)
    except gate_netlist.Unreadable as error:
        print(f"gated flops: ERROR: {error}")
        return 2
    flops = design.flops()
    print(f"gated flops: {len(netlist.instances)} instances, {len(flops)} flip-flops")
    if not flops:
        print("gated flops: ERROR: the netlist holds no flip-flop")
        return 2

    # Trace each clock pin to its roots, and count the flops that a pattern sets apart, such as spares, on their own
    units = collections.defaultdict(lambda: [0, 0])
    ungated_roots = collections.Counter()
    apart = collections.Counter()
    for instance, clock_pin, _ in flops:
        pattern = next((pattern for pattern in args.apart if fnmatch.fnmatchcase(instance.name, pattern)), None)
        if pattern is not None:
            apart[pattern] += 1
            continue
        net = design.pin_net(instance, clock_pin)
        roots = design.trace_clock(net) if net else [("undriven", f"{instance.name}/{clock_pin}", False)]
        gated = all(kind == "gate" for kind, _, _ in roots)
        unit = units[gate_netlist.unit_of(instance.name)]
        unit[0] += 1
        unit[1] += gated
        if not gated:
            ungated_roots[", ".join(sorted({f"{kind} {name}" for kind, name, _ in roots}))] += 1

    # Print the units
    width = max(len(name) for name in units)
    print(f"{'unit':<{width}}  {'flops':>6}  {'gated':>6}  {'share':>6}")
    for name in sorted(units):
        count, gated = units[name]
        mark = "  below target" if 100.0 * gated / count < args.target else ""
        print(f"{name:<{width}}  {count:>6}  {gated:>6}  {100.0 * gated / count:>5.1f}%{mark}")

    # Name the roots of the ungated flops
    for root, count in ungated_roots.most_common(12):
        print(f"gated flops: {count} flops clocked from {root}")
    if len(ungated_roots) > 12:
        print(f"gated flops: {len(ungated_roots) - 12} more ungated roots")

    # Judge the whole chip on its functional flops
    for pattern in args.apart:
        print(f"gated flops: {apart[pattern]} flops of {pattern} counted apart, outside the share")
    total = sum(count for count, _ in units.values())
    gated = sum(gated for _, gated in units.values())
    share = 100.0 * gated / total
    verdict = "PASS" if share >= args.target else "FAIL"
    print(f"gated flops: {verdict}: {gated} of {total} functional flip-flops ({share:.1f}%) behind clock gates, "
          f"target at least {args.target:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
