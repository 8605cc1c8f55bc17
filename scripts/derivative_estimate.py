#!/usr/bin/env python3
# Power estimate of the low-power derivative

import argparse
import collections
import concurrent.futures
import csv
import json
import pathlib
import re
import sys

import gate_netlist
import macro_energy
import partial_estimate
import partial_units
from partial_estimate import Change, EstimateError, Table, model

RUNS = ("idle", "partial", "full")
CASES = {"idle": "idle", "partial": "partial", "full": "workload"}
DELAY_MEMORIES = r"u_core\.u_delay\.g_lane\[\d\]\.u_lane\.u_ram\.u_macro$"

# A lane keeps 64 words of two samples for each of its four elements
LANES = 4
ELEMENTS_PER_LANE = 4
WORDS_PER_ELEMENT = 64

# Registers of the new lane, per lane: four 10-bit holding registers and four 20-bit held words
HOLDING_FLOPS = 4 * 10
HELD_WORD_FLOPS = 4 * 20
NEW_LANE_GATES = 8

# Port-B scheduler, per lane, as assumed for its price: a queue of the reads for the next two slots (eight entries
# of an 8-bit word address, a 2-bit element and a valid bit), three words fetched ahead of their slot (20 bits, with
# a 2-bit element and a valid bit), and eight flops of slot count and queue pointers
QUEUE_ENTRIES = 8
QUEUE_BITS = 11
PREFETCH_WORDS = 3
PREFETCH_BITS = 23
CONTROL_FLOPS = 8
SCHEDULER_GATES = QUEUE_ENTRIES + PREFETCH_WORDS
SLOT_READS = 4


def corner_files(entries, option):
    """Pair CORNER:PATH options, keeping the corners in the order first given."""
    files = collections.OrderedDict()
    for entry in entries:
        corner, separator, path = entry.partition(":")
        if not separator or not corner or not path:
            raise gate_netlist.Unreadable(f"{option} takes CORNER:PATH, not '{entry}'")
        files.setdefault(corner, []).append(path)
    return files


def read_instance_table(path, corners):
    """Power in mW of every core instance by corner and run, with its unit."""
    power = {corner: {run: {} for run in RUNS} for corner in corners}
    units = {}
    try:
        with open(path) as table:
            for row in csv.DictReader(table):
                if row["corner"] in power and row["run"] in RUNS:
                    power[row["corner"]][row["run"]][row["instance"]] = float(row["power_mw"])
                    units[row["instance"]] = row["unit"]
    except (OSError, KeyError, ValueError) as error:
        raise gate_netlist.Unreadable(f"instance table {path}: {error}")
    for corner in corners:
        empty = [run for run in RUNS if not power[corner][run]]
        if empty:
            raise gate_netlist.Unreadable(f"instance table {path}: no {', '.join(empty)} run at corner {corner}")
    return power, units


def read_timer_report(path):
    """The timer's internal, switching and leakage power in mW of every instance of one run and corner."""
    try:
        text = open(path).read()
        entries = json.loads(text.replace("\\[", "[").replace("\\]", "]"))
        return {entry["name"].replace("\\", ""): tuple(1e3 * float(entry[key])
                                                       for key in ("internal", "switching", "leakage"))
                for entry in entries}
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise gate_netlist.Unreadable(f"power report {path}: {error}")


def macro_facts(path, cell):
    """Words, word width, leakage in mW and operating point of a memory cell in a Liberty file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise gate_netlist.Unreadable(f"Liberty {path}: {error}")
    libraries = [group for group in gate_netlist.parse_liberty_groups(text, path) if group[0] == "library"]
    if not libraries:
        raise gate_netlist.Unreadable(f"Liberty {path}: no library group")
    _, _, library, children = libraries[0]
    cells = {group[1][0]: group for group in children if group[0] == "cell"}
    if cell not in cells:
        raise gate_netlist.Unreadable(f"Liberty {path} holds {', '.join(sorted(cells)) or 'no cell'}, not {cell}")
    _, _, attributes, groups = cells[cell]
    memory = [group[2] for group in groups if group[0] == "memory"]
    unit = re.fullmatch(r"1(pW|nW|uW)", str(library.get("leakage_power_unit", "")).strip('"'))
    if not memory or not unit:
        raise gate_netlist.Unreadable(f"Liberty {path}: {cell} has no memory group or no leakage unit")
    scale = {"pW": 1e-9, "nW": 1e-6, "uW": 1e-3}[unit.group(1)]
    try:
        return {"words": 2 ** int(memory[0]["address_width"]), "width": int(memory[0]["word_width"]),
                "leakage": float(attributes.get("cell_leakage_power", 0.0)) * scale,
                "point": (float(library["nom_voltage"]), float(library["nom_temperature"]))}
    except (KeyError, ValueError) as error:
        raise gate_netlist.Unreadable(f"Liberty {path}: {cell}: {error}")


def condition_key(text):
    return re.sub(r"\s+", "", text)


def reprice(events, instances, old, new, scale):
    """Internal energy in pJ of each memory's counted transitions, priced by the new tables' group of the same pin
    and condition, and multiplied by scale(pin). Transitions of a pin that the new cell lacks are counted apart."""
    energy = collections.defaultdict(float)
    dropped = 0
    lookup = {}
    for (instance, bit, index, rising), count in events.items():
        if instance not in instances:
            continue
        cell = instances[instance]
        key = (cell, bit, index)
        if key not in lookup:
            condition = condition_key(old.pins[bit][index][0])
            lookup[key] = next((group for group in new.pins.get(bit, []) if condition_key(group[0]) == condition),
                               None)
        group = lookup[key]
        if group is None:
            dropped += count
            continue
        energy[instance] += count * (group[2] if rising else group[3]) * scale(bit)
    return energy, dropped


def schedule_ahead(slots):
    """Make each lane's reads beyond four in a slot in earlier slots, the longest waiting first, and count the reads
    so moved, the most slots by which one is made ahead of its own, and those that find no earlier slot."""
    moved, farthest, unplaced = 0, 0, 0
    for slot_reads in slots:
        for lane in range(LANES):
            frames = [frame for (number, frame) in slot_reads if number == lane]
            if not frames:
                continue
            waiting = []
            for frame in range(max(frames), -1, -1):
                reads = slot_reads.get((lane, frame), 0)
                room = max(0, SLOT_READS - reads)
                waiting.sort(reverse=True)
                while room and waiting:
                    farthest = max(farthest, waiting.pop(0) - frame)
                    room -= 1
                extra = max(0, reads - SLOT_READS)
                waiting.extend([frame] * extra)
                moved += extra
            unplaced += len(waiting)
    return moved, farthest, unplaced


def liberty_with_cell(paths, cell):
    """The one Liberty file of a list that defines a cell."""
    pattern = re.compile(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)")
    for path in paths:
        try:
            if pattern.search(open(path).read()):
                return path
        except OSError as error:
            raise gate_netlist.Unreadable(f"Liberty {path}: {error}")
    raise gate_netlist.Unreadable(f"no Liberty of {cell} among {len(paths)} files")


def short_name(macro):
    match = re.search(r"\d+x\d+", macro)
    return match.group(0) if match else macro


def access_energy(groups, port, kind):
    """The clock pin's energy of one read or write, in pJ."""
    condition = {"write": f"{port}_MEN&{port}_WEN&!{port}_REN", "read": f"{port}_MEN&!{port}_WEN&{port}_REN"}[kind]
    for text, _, rise, _ in groups:
        if condition_key(text) == condition:
            return rise
    raise gate_netlist.Unreadable(f"no {kind} energy on {port}_CLK")


def clock_sinks(design, root, pad):
    """Instances that the ungated clock root drives."""
    root_nets = {design.pin_net(pad, "p2c")}
    for name in root:
        instance = design.netlist.instances[name]
        for pin in design.cells[instance.master].outputs():
            net = design.pin_net(instance, pin)
            if net is not None:
                root_nets.add(net)
    return {name for name, instance in design.netlist.instances.items()
            if name not in root and instance.master in design.cells
            and any(bit in root_nets for bits in instance.connections.values() for bit in bits)}


def main():
    parser = argparse.ArgumentParser(description="Estimate the derivative's four changes and its fixes in every "
                                                 "load at every corner, from a release's power check")
    parser.add_argument("netlist", help="Verilog netlist of the measured layout")
    parser.add_argument("--report", required=True, help="folder of the power check's reports")
    parser.add_argument("--liberty", action="append", required=True,
                        help="CORNER:LIBERTY of the measured layout's cells and SRAMs")
    parser.add_argument("--delay-liberty", action="append", required=True,
                        help="CORNER:LIBERTY of the new delay memory")
    parser.add_argument("--delay-macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--bar-corner", default="slow")
    parser.add_argument("--full-limit", type=float, default=38.0, help="full load, mW")
    parser.add_argument("--idle-limit", type=float, default=14.0, help="idle against full load, percent")
    parser.add_argument("--partial-limit", type=float, default=49.8, help="partial against full load, percent")
    parser.add_argument("--clock-pad", default="u_pad_clk")
    parser.add_argument("--scope", default="paut_tb/dut")
    parser.add_argument("--cases", default=str(partial_estimate.ROOT / "tests" / "cases"))
    parser.add_argument("--jobs", type=int, default=3, help="VCDs counted at once")
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    try:
        liberty = corner_files(args.liberty, "--liberty")
        delay_liberty = corner_files(args.delay_liberty, "--delay-liberty")
        corners = list(liberty)
        if set(delay_liberty) != set(corners) or any(len(paths) != 1 for paths in delay_liberty.values()):
            raise gate_netlist.Unreadable(f"--delay-liberty must name one file for each corner of --liberty "
                                          f"({', '.join(corners)})")
        if args.bar_corner not in corners:
            raise gate_netlist.Unreadable(f"no Liberty for the bar corner {args.bar_corner}")

        print("derivative estimate: reading the instance powers of " + ", ".join(corners), flush=True)
        power, units = read_instance_table(report / "instances.csv", corners)
        timer = {corner: {run: read_timer_report(report / corner / f"{run}.json") for run in RUNS}
                 for corner in corners}

        print("derivative estimate: reading the netlist", flush=True)
        cells = gate_netlist.read_liberty(liberty[corners[0]])
        design = gate_netlist.Design(gate_netlist.read_verilog(args.netlist), cells)
        pad = design.netlist.instances.get(args.clock_pad)
        if pad is None:
            raise gate_netlist.Unreadable(f"no clock pad {args.clock_pad}")
        root = partial_units.clock_root(design, design.pin_net(pad, "p2c"))
        source = partial_estimate.buffer_sources(design)

        # Hold the new delay memory to the words that a lane keeps, and to the corner of the release's
        tables = {corner: macro_energy.read_tables(paths) for corner, paths in liberty.items()}
        memories = {name: instance.master for name, instance in design.netlist.instances.items()
                    if instance.master in tables[corners[0]]}
        delays = {name: master for name, master in memories.items() if re.search(DELAY_MEMORIES, name)}
        if len(delays) != LANES or len(set(delays.values())) != 1:
            raise gate_netlist.Unreadable(f"the netlist has {len(delays)} delay memories of "
                                          f"{', '.join(sorted(set(delays.values()))) or 'no type'}, not {LANES} of "
                                          f"one type")
        old_macro = next(iter(delays.values()))
        old_facts, new_facts, new_tables, energies = {}, {}, {}, {}
        for corner in corners:
            old_facts[corner] = macro_facts(liberty_with_cell(liberty[corner], old_macro), old_macro)
            new_facts[corner] = macro_facts(delay_liberty[corner][0], args.delay_macro)
            new_tables[corner] = macro_energy.read_tables(delay_liberty[corner])[args.delay_macro]
            energies[corner] = {kind: (access_energy(tables[corner][old_macro].pins[f"{port}_CLK"], port, kind),
                                       access_energy(new_tables[corner].pins[f"{port}_CLK"], port, kind))
                                for kind, port in (("write", "A"), ("read", "B"))}
            words = ELEMENTS_PER_LANE * WORDS_PER_ELEMENT
            if (new_facts[corner]["words"], new_facts[corner]["width"]) != (words, old_facts[corner]["width"]):
                raise gate_netlist.Unreadable(f"{args.delay_macro} at {corner} holds {new_facts[corner]['words']} "
                                              f"words of {new_facts[corner]['width']} bits, and a lane needs "
                                              f"{words} of {old_facts[corner]['width']}")
            if new_facts[corner]["point"] != old_facts[corner]["point"]:
                raise gate_netlist.Unreadable(f"{delay_liberty[corner][0]} is characterized at "
                                              f"{new_facts[corner]['point'][0]:g} V and "
                                              f"{new_facts[corner]['point'][1]:g} C, the {corner} corner's "
                                              f"{old_macro} at {old_facts[corner]['point'][0]:g} V and "
                                              f"{old_facts[corner]['point'][1]:g} C")

        print("derivative estimate: counting SRAM transitions in " + ", ".join(f"{run}.vcd" for run in RUNS),
              flush=True)
        with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
            futures = {run: pool.submit(macro_energy.count_events, str(report / f"{run}.vcd"), args.scope,
                                        memories, tables[corners[0]]) for run in RUNS}
            events = {run: future.result() for run, future in futures.items()}
        span = {run: events[run][1] for run in RUNS}
        accesses = {run: partial_units.count_accesses(events[run][0], memories, tables[corners[0]]) for run in RUNS}

        # Recount the SRAMs' internal power at each corner, which must give the power check's own figure
        for corner in corners:
            line = []
            deviation = 0.0
            for run in RUNS:
                counted = macro_energy.price(events[run][0], span[run], memories, tables[corners[0]], tables[corner])
                for name in memories:
                    internal, switching, leakage = timer[corner][run].get(name, (None, 0.0, 0.0))
                    if name not in power[corner][run] or internal is None:
                        raise gate_netlist.Unreadable(f"{corner} {run}: no power of {name} in the report")
                    reported = power[corner][run][name] - switching - leakage
                    deviation = max(deviation, abs(1e3 * counted[name] - reported))
                    if abs(1e3 * counted[name] - reported) > 0.005 * reported + 1e-3:
                        raise EstimateError(f"{corner} {run}: {name} draws {1e3 * counted[name]:.3f} mW of "
                                            f"internal power as counted with the Liberty given, and "
                                            f"{reported:.3f} mW in the report")
                line.append(f"{run} {1e3 * sum(counted.values()):.3f}")
            print(f"derivative estimate: {corner}: SRAM internal power recounted, mW: " + ", ".join(line)
                  + f"; each SRAM within {deviation * 1000:.2f} uW of the report")

        print("derivative estimate: replaying the idle, partial and workload cases in the reference model",
              flush=True)
        cases = {run: partial_estimate.run_case(pathlib.Path(args.cases) / case / "commands.hex")
                 for run, case in CASES.items()}
        slots = {run: [] for run in RUNS}
        simulated = {run: partial_estimate.delay_accesses(cases[run][0], slots[run]) for run in RUNS}
        partial_estimate.check_replay(simulated, accesses)
    except (gate_netlist.Unreadable, EstimateError, OSError, model.CaseError) as error:
        print(f"derivative estimate: ERROR: {error}")
        return 2

    # Print the counts that every corner shares
    for run in RUNS:
        shots, beats = cases[run]
        counts = simulated[run]
        print(f"derivative estimate: {run}: {span[run] / 1e6:.3f} us, {len(shots)} windows, {beats['frame']} frames "
              f"and {beats['start'] + beats['other'] - 2 * beats['frame']} packet beats on the link")
        if shots:
            moved, farthest, unplaced = schedule_ahead(slots[run])
            counts["reads made ahead"] = moved
            print(f"derivative estimate: {run}: delay lanes now {counts['reads now']} reads and "
                  f"{counts['writes now']} writes (as counted in the VCD), then {counts['reads then']} reads and "
                  f"{counts['writes then']} writes; {counts['frames with two reads']} frames need two reads, "
                  f"{counts['slots over four reads']} slots of a lane more than four (at most "
                  f"{counts['most reads in a slot']}), so {moved} reads are made in an earlier slot, at most "
                  f"{farthest} ahead{f', and {unplaced} find no earlier slot' if unplaced else ''}; "
                  f"{counts['pairs that reach before the window']} pairs reach before the window and read no word "
                  f"there")
    on_lanes = partial_estimate.running_lanes(cases["partial"][0])
    lanes_of = {"idle": r"u_delay\.g_lane\[\d\]", "full": r"u_delay\.g_lane\[\d\]",
                "partial": r"u_delay\.g_lane\[(" + "|".join(map(str, sorted(on_lanes))) + r")\]"}
    running = {"idle": 0, "partial": len(on_lanes), "full": LANES}
    windows = {run: len(cases[run][0]) for run in RUNS}

    sinks = clock_sinks(design, root, pad)
    test_flops = sorted(name for name in sinks if re.search(r"\.bist_fail_q", name))
    hold_flop = sorted(name for name in sinks if re.search(r"\.mbist_hold_q", name))
    kept = sorted(name for name in sinks if re.search(r"u_mbist\.(u_request_sync\.|request_previous_q)", name))
    root_gates = sorted(name for name in sinks if design.cells[design.netlist.instances[name].master].gate_out_pin)
    if not test_flops or len(hold_flop) != 1 or len(kept) != 3 or not root_gates:
        print(f"derivative estimate: ERROR: the clock root drives {len(test_flops)} BIST fail flops, "
              f"{len(hold_flop)} MBIST hold flops, {len(kept)} request synchronizer and edge detector flops and "
              f"{len(root_gates)} clock gates, and the estimate needs some of each, one hold flop and three others")
        return 2

    results = {}
    for corner in corners:
        table = Table(power[corner], units, root, source)
        leakage = {name: values[2] for name, values in timer[corner]["idle"].items()}
        changes = []
        try:
            changes.append(partial_estimate.field_gates(table, cases, span, RUNS))
        except EstimateError as error:
            print(f"derivative estimate: ERROR: {error}")
            return 2
        changes.append(partial_estimate.excess_at_cause(table, cases["partial"][0], RUNS))

        # Change 3: the SRAM wrappers' BIST fail flops behind one gate. The hold flop is counted with them and then
        # put back on the running clock, so that the row of D3 shows what the fix costs.
        change = Change("Clock root: test results behind a gate")

        def above_leakage(run, names):
            return sum(power[corner][run].get(name, 0.0) - leakage.get(name, 0.0) for name in names)

        gated = test_flops + hold_flop
        root_power = {run: table.total(run, root) for run in RUNS}
        change.add(f"{len(test_flops)} BIST fail flops and the MBIST hold flop behind one gate",
                   -above_leakage("partial", gated), -above_leakage("full", gated),
                   f"{above_leakage('full', gated) * 1000:.1f} uW above their leakage",
                   idle=-above_leakage("idle", gated))
        gate = {run: table.mean(run, root_gates) for run in RUNS}
        change.add("the new gate", gate["partial"], gate["full"],
                   f"at the mean of the {len(root_gates)} gates on the root ({gate['full'] * 1000:.1f} uW)",
                   idle=gate["idle"])
        removed = len(test_flops) - 1
        shares = (0.0, 0.5, 1.0)
        change.add(f"root buffers: {removed} fewer of {len(sinks)} sinks",
                   *(tuple(-root_power[run] * removed / len(sinks) * share for share in shares)
                     for run in ("partial", "full")),
                   f"{root_power['full']:.3f} mW in {len(root)} buffers; from nothing, if the trunk takes it all, "
                   f"to a share even over their sinks, the hold flop's kept",
                   idle=tuple(-root_power["idle"] * removed / len(sinks) * share for share in shares))
        kept_power = table.total("full", kept)
        change.add("D3: MBIST hold flop back on the running clock",
                   above_leakage("partial", hold_flop), above_leakage("full", hold_flop),
                   f"{above_leakage('full', hold_flop) * 1000:.1f} uW, and its root share (up to "
                   f"{root_power['full'] / len(sinks) * 1000:.1f} uW) is kept in the row above; the request "
                   f"synchronizer and edge detector ({len(kept)} flops, {kept_power * 1000:.1f} uW) stay on it as "
                   f"they are", idle=above_leakage("idle", hold_flop))
        changes.append(change)

        # Change 4: delay lanes with words of two new samples in the new memory
        change = Change(f"Delay lanes: words of two new samples in {LANES} {args.delay_macro}")

        def ratio(run, kind):
            now = simulated[run][f"{kind} now"]
            return simulated[run][f"{kind} then"] / now if now else 1.0

        def scale_for(run):
            def scale(bit):
                if "BIST" in bit:
                    return 1.0
                return ratio(run, "writes") if bit.startswith("A_") else ratio(run, "reads")
            return scale

        old_table = tables[corner][old_macro]
        fewer, other, dropped = {}, {}, {}
        for run in RUNS:
            now = sum(power[corner][run][name] for name in delays)
            switching = sum(timer[corner][run][name][1] for name in delays)
            leak_now = LANES * old_facts[corner]["leakage"]
            leak_then = LANES * new_facts[corner]["leakage"]
            old_energy, _ = reprice(events[run][0], delays, tables[corners[0]][old_macro], old_table,
                                    scale_for(run))
            new_energy, dropped[run] = reprice(events[run][0], delays, tables[corners[0]][old_macro],
                                               new_tables[corner], scale_for(run))
            switching_then = switching * ratio(run, "reads")
            fewer[run] = sum(old_energy.values()) / span[run] * 1e3 + leak_now + switching_then - now
            other[run] = (sum(new_energy.values()) - sum(old_energy.values())) / span[run] * 1e3 + leak_then - \
                leak_now
        prices = energies[corner]
        change.add(f"fewer accesses, priced as the {short_name(old_macro)}", fewer["partial"], fewer["full"],
                   f"reads x{ratio('full', 'reads'):.3f} and writes x{ratio('full', 'writes'):.3f} in the full load, "
                   f"each pin's counted transitions scaled by its port's accesses", idle=fewer["idle"])
        change.add(f"{short_name(args.delay_macro)} energies and leakage in place of the {short_name(old_macro)}'s",
                   other["partial"], other["full"],
                   f"write {prices['write'][1]:.2f} pJ against {prices['write'][0]:.2f}, read "
                   f"{prices['read'][1]:.2f} pJ against {prices['read'][0]:.2f}, leakage "
                   f"{new_facts[corner]['leakage'] * 1000:.2f} uW against {old_facts[corner]['leakage'] * 1000:.2f} "
                   f"uW each; {dropped['full']} transitions of the ninth address bits (A_ADDR[8], B_ADDR[8]) left out",
                   idle=other["idle"])

        def lane_power(run, register):
            return table.total(run, table.select(lanes_of[run] + r"\.u_lane\." + register))

        def dynamic(run, register):
            return lane_power(run, register) - lane_power("idle", register)

        for what, register, factor, basis in (
                (f"previous-sample register: {LANES * HOLDING_FLOPS} flops, one 10-bit hold per element",
                 r"previous_q", 1 / 8, "the hold of x[2m] loads once in two frames, where each entry now loads as "
                                       "the four shift"),
                ("write data register: 80 flops", r"write_data_q", 1 / 2, "loads only in write cycles")):
            change.add(what, -dynamic("partial", register) * (1 - factor), -dynamic("full", register) * (1 - factor),
                       f"{dynamic('full', register):.3f} mW above idle in the full load; {factor:g} of it stays: "
                       f"{basis}")
        change.add("read data register: 128 flops", -dynamic("partial", r"u_ram\.read_data_q") *
                   (1 - ratio("partial", "reads")), -dynamic("full", r"u_ram\.read_data_q") *
                   (1 - ratio("full", "reads")), "loads once per read")

        # Price a flop load at the read data register's, and an idle flop at its idle power
        read_flops = table.select(r"u_delay\.g_lane\[\d\]\.u_lane\.u_ram\.read_data_q", r"(?!)")
        idle_flop = table.mean("idle", read_flops)
        load = {run: dynamic(run, r"u_ram\.read_data_q") / (simulated[run]["reads now"] * 32) for run in
                ("partial", "full")}
        load["idle"] = 0.0
        input_gates = table.select(r"u_delay\.g_lane\[\d\]\.u_lane\.u_input_gate\.u_cell", r"(?!)")
        address_flops = table.select(r"u_delay\.g_lane\[\d\]\.u_lane\.read_address_q", r"(?!)")
        held = {}
        for run in RUNS:
            words = load[run] * simulated[run]["reads then"] * 20
            fixed = LANES * HELD_WORD_FLOPS * idle_flop + LANES * NEW_LANE_GATES * table.mean(run, input_gates)
            held[run] = (words * 1.5 + fixed, words * 1.25 + fixed, words + fixed)
        change.add(f"{LANES * HELD_WORD_FLOPS} held-word flops, {LANES * NEW_LANE_GATES} gates, a 20-bit select "
                   f"per lane", held["partial"], held["full"],
                   f"20 flops load per read at the read data register's energy per flop, and each idles at its idle "
                   f"power ({idle_flop * 1e6:.0f} nW); each gate at the mean of the lanes' input gates; the select "
                   f"from nothing to half the held words' loads", idle=held["idle"])

        # D1: the port-B scheduler
        flops = LANES * (QUEUE_ENTRIES * QUEUE_BITS + PREFETCH_WORDS * PREFETCH_BITS + CONTROL_FLOPS)
        clocked = {run: table.mean(run, address_flops) - table.mean("idle", address_flops) for run in RUNS}
        scheduler, parts = {}, {}
        for run in RUNS:
            counts = simulated[run]
            queue = load[run] * counts["reads then"] * QUEUE_BITS
            prefetch = load[run] * (counts["frames with two reads"] + counts["reads made ahead"]) * PREFETCH_BITS
            control = LANES * CONTROL_FLOPS * clocked[run]
            fixed = flops * idle_flop + LANES * SCHEDULER_GATES * table.mean(run, input_gates)
            loads = queue + prefetch + control
            scheduler[run] = (2 * loads + fixed, 1.5 * loads + fixed, loads + fixed)
            parts[run] = (queue, prefetch, control, fixed)
        queue, prefetch, control, fixed = parts["full"]
        change.add(f"D1: port-B scheduler, {flops} flops, {LANES * SCHEDULER_GATES} gates and its logic",
                   scheduler["partial"], scheduler["full"],
                   f"per lane a queue of {QUEUE_ENTRIES} reads of {QUEUE_BITS} bits, {PREFETCH_WORDS} words fetched "
                   f"ahead of {PREFETCH_BITS} bits and {CONTROL_FLOPS} control flops. A read loads one queue entry "
                   f"and a word fetched ahead one prefetch register, at the read data register's energy per flop, "
                   f"and the control flops load in every cycle at the read address register's power per flop "
                   f"({clocked['full'] * 1e6:.0f} nW above idle). Its logic from nothing to as much as its flops. "
                   f"Full load: queue {queue:.3f}, prefetch {prefetch:.3f}, control {control:.3f}, flops idling and "
                   f"gates {fixed:.3f} mW", idle=scheduler["idle"])

        # D2: holding registers and held words cleared at a window's start
        clear = {}
        for run in RUNS:
            loads = load[run] * windows[run] * running[run] * (HOLDING_FLOPS + HELD_WORD_FLOPS)
            registers = load[run] * simulated[run]["reads then"] * 20 + dynamic(run, r"previous_q") / 8
            clear[run] = (loads + registers / 4, loads + registers / 8, loads)
        change.add(f"D2: {LANES * (HOLDING_FLOPS + HELD_WORD_FLOPS)} holding and held-word flops cleared at a "
                   f"window's start", clear["partial"], clear["full"],
                   f"one load of each at each of {windows['full']} windows; the clear's gates from nothing to a "
                   f"quarter of those registers' loads", idle=clear["idle"])
        changes.append(change)
        results[corner] = changes

    # Print the changes and the totals of each corner
    estimates = {}
    for corner in corners:
        base = {run: sum(power[corner][run].values()) for run in RUNS}
        print()
        print(f"derivative estimate: {corner} corner, change in mW against release figures idle {base['idle']:.3f}, "
              f"partial {base['partial']:.3f}, full {base['full']:.3f} (central, and the ends of the range, most power "
              f"first)")
        print(f"  {'':<70} {'idle':>8} {'partial':>26} {'full':>26}")
        totals = {run: [0.0, 0.0, 0.0] for run in RUNS}

        def columns(values):
            text = f"{values['idle'][1]:>+8.3f}"
            for run in ("partial", "full"):
                text += f" {values[run][1]:>+8.3f} ({values[run][0]:>+7.3f} {values[run][2]:>+7.3f})"
            return text

        for change in results[corner]:
            print(f"  {change.name}")
            for what, values, basis in change.rows:
                print(f"    {what:<68} {columns(values)}")
                if corner == args.bar_corner:
                    print(f"        {basis}")
            sums = {run: change.sum(run) for run in RUNS}
            print(f"    {'sum':<68} {columns(sums)}")
            for run in RUNS:
                for index in range(3):
                    totals[run][index] += sums[run][index]
        estimates[corner] = {run: tuple(base[run] + totals[run][index] for index in range(3)) for run in RUNS}
        estimates[corner]["base"] = base

    # Judge the bars at their corner on the least favourable end of each range, and give the other corners beside
    print()
    verdict = []
    for corner in corners:
        estimate = estimates[corner]
        idle, partial, full = estimate["idle"], estimate["partial"], estimate["full"]
        idle_ratio = tuple(100 * idle[index] / full[2 - index] for index in range(3))
        partial_ratio = tuple(100 * partial[index] / full[2 - index] for index in range(3))
        base = estimate["base"]
        print(f"derivative estimate: {corner}: idle {idle[1]:.3f} mW, partial {partial[1]:.3f} mW "
              f"({partial[2]:.3f} to {partial[0]:.3f}), full {full[1]:.3f} mW ({full[2]:.3f} to {full[0]:.3f}); "
              f"idle {idle_ratio[1]:.1f}% ({idle_ratio[2]:.1f} to {idle_ratio[0]:.1f}), partial "
              f"{partial_ratio[1]:.1f}% ({partial_ratio[2]:.1f} to {partial_ratio[0]:.1f}); release figures "
              f"{base['idle']:.3f}, {base['partial']:.3f} and {base['full']:.3f} mW, "
              f"{100 * base['idle'] / base['full']:.1f}% and {100 * base['partial'] / base['full']:.1f}%")
        if corner != args.bar_corner:
            continue
        for what, value, worst, limit, unit in (
                ("full load", full[1], full[0], args.full_limit, " mW"),
                ("idle against full load", idle_ratio[1], idle_ratio[0], args.idle_limit, "%"),
                ("partial against full load", partial_ratio[1], partial_ratio[0], args.partial_limit, "%")):
            result = "PASS" if worst <= limit else "FAIL"
            if result == "FAIL":
                verdict.append(what)
            decimals = 2 if unit == " mW" else 1
            bar_text = f"{value:.{decimals}f}{unit}, at most {worst:.{decimals}f}{unit}, bar {limit:.1f}{unit}"
            print(f"derivative estimate: {result}: {corner}: {what} {bar_text}")
    if verdict:
        print(f"derivative estimate: FAIL: the four changes with their fixes miss the {args.bar_corner} corner's "
              f"bar for {', '.join(verdict)}")
        return 1
    print(f"derivative estimate: PASS: the four changes with their fixes meet every bar at the {args.bar_corner} "
          f"corner, at the least favourable end of each range")
    return 0


if __name__ == "__main__":
    sys.exit(main())
