#!/usr/bin/env python3
# Partial-load power plan estimate

import argparse
import collections
import concurrent.futures
import csv
import pathlib
import re
import sys

import gate_netlist
import macro_energy
import partial_units

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import paut_model as model  # noqa: E402

LINK_PERIOD_PS = model.LINK_PERIOD_NS * 1000
CORE_PERIOD_PS = 8696

# Frames of a window that load every field on the link side: frame 0 and the frames that reach the link FIFO before
# the synchronized mask enable rises (three), and the frames written after it falls, which must cover the two-flop
# synchronizer and a full FIFO of eight beats (six)
UNMASKED_FIRST = 3
UNMASKED_LAST = 6


# Each saving is a share of the power that today's instances draw, and each share comes from a count (frames, link
# beats, SRAM accesses, register loads) that is printed beside it. Nothing is simulated with the changes made.
def buffer_sources(design):
    """Each buffer and inverter's source instance."""
    source = {}
    for name, instance in design.netlist.instances.items():
        cell = design.cells.get(instance.master)
        if cell is None or cell.flop_clock or cell.latch or cell.gate_out_pin:
            continue
        paths = design.passes(instance.master)
        if paths is None or len(paths) != 1:
            continue
        net = design.pin_net(instance, paths[0][0])
        if net is not None:
            source[name] = design.source(net)[1]
    return source


class EstimateError(Exception):
    """An input that the estimate refuses."""


class Table:
    """Instance power of one corner by run, with each buffer and inverter's source instance."""

    def __init__(self, power, units, root, source):
        self.power = power
        self.units = units
        self.root = root
        self.source = source

    def select(self, own, via=None):
        """Instances whose name matches own, with the buffers and inverters whose source matches via (default own),
        the clock root left out."""
        own_pattern = re.compile(own)
        via_pattern = re.compile(via if via is not None else own)
        found = set()
        for name in self.power["full"]:
            if name in self.root:
                continue
            if name in self.source:
                if via_pattern.search(self.source[name]):
                    found.add(name)
            elif own_pattern.search(name):
                found.add(name)
        return found

    def total(self, run, names):
        return sum(self.power[run].get(name, 0.0) for name in names)

    def mean(self, run, names):
        if not names:
            raise gate_netlist.Unreadable("no instance to take a mean power from")
        return self.total(run, names) / len(names)


class Change:
    def __init__(self, name):
        self.name = name
        self.rows = []

    def add(self, what, partial, full, basis, idle=0.0):
        """A saving (negative) or cost (positive) in mW in each run: (highest, central, lowest) power, or a number."""
        def spread(value):
            return value if isinstance(value, tuple) else (value, value, value)
        self.rows.append((what, {"idle": spread(idle), "partial": spread(partial), "full": spread(full)}, basis))

    def sum(self, run):
        return tuple(sum(row[1][run][index] for row in self.rows) for index in range(3))

    def sums(self):
        return self.sum("partial"), self.sum("full")


def run_case(path):
    """Replay a case in the reference model, keeping each window's settings, aperture start and element laws."""
    shots = []
    original = model.form_shot

    def keep(frames, settings, mux_sel, element_memory, line_memory):
        shots.append((settings, mux_sel % model.CHANNELS, list(element_memory)))
        return original(frames, settings, mux_sel, element_memory, line_memory)

    model.form_shot = keep
    try:
        commands = model.parse_commands(pathlib.Path(path).read_text())
        model.ChipModel().run(commands)
    finally:
        model.form_shot = original
    beats = collections.Counter()
    for command in commands:
        if command.opcode == model.OPCODE_BEAT:
            beats["start" if command.start else "other"] += 1
            if command.start and not command.kind:
                beats["frame"] += 1
            if command.start and command.kind:
                beats["packet header"] += 1
    return shots, beats


def delay_accesses(shots, slots=None):
    """SRAM reads and writes of the delay lanes, now and with words of two new samples. Now: each enabled element
    writes one word per frame and reads one per frame from the frame at which its delay is reached. Then: a word
    (x[2m], x[2m+1]) is written once x[2m+1] has come, and each frame needs x[n-1] and x[n], n = frame - delay, with
    x[-1] taken as zero. A word is read unless it is the one that the element holds from its last read. With a delay
    of 1 and n even, x[n] still sits in the write holding register, so it is taken from there and the word is read
    in the next frame, one slot after it is written. Reads are also counted per lane and slot, against the four
    cycles that port B has in a slot, and each shot's reads by lane and frame are appended to slots if it is given."""
    counts = collections.Counter()
    for settings, _, memory in shots:
        frames, zone_frames = settings.window_frames, settings.zone_frames
        slot_reads = collections.Counter()
        for element in settings.elements():
            delays = [model.ElementLaw.decode(memory[16 * zone + element]).delay for zone in range(settings.zones)]
            held = None
            for frame in range(frames):
                counts["writes now"] += 1
                if frame % 2 == 1:
                    counts["writes then"] += 1
                delay = delays[frame // zone_frames]
                if frame < delay:
                    continue
                counts["reads now"] += 1
                n = frame - delay
                if n == 0:
                    counts["pairs that reach before the window"] += 1
                needed = set()
                if n >= 1:
                    needed.add((n - 1) // 2)
                if n % 2 == 0 and n + 1 == frame:
                    counts["samples from the write holding register"] += 1
                else:
                    needed.add(n // 2)
                fetched = needed - {held}
                counts["reads then"] += len(fetched)
                slot_reads[element // 4, frame] += len(fetched)
                if len(fetched) > 1:
                    counts["frames with two reads"] += 1
                if needed:
                    held = max(needed)
        if slots is not None:
            slots.append(slot_reads)
        counts["slots over four reads"] += sum(1 for number in slot_reads.values() if number > 4)
        counts["most reads in a slot"] = max([counts["most reads in a slot"]] + list(slot_reads.values()))
    return counts


def check_replay(simulated, accesses):
    """Hold the delay lanes' reads and writes of each run's replay to those counted in its VCD."""
    for run, counts in simulated.items():
        counted = {kind: sum(number for (instance, access), number in accesses[run].items()
                             if instance.startswith("u_core.u_delay") and access == kind)
                   for kind in ("read", "write")}
        if (counts["reads now"], counts["writes now"]) != (counted["read"], counted["write"]):
            raise EstimateError(f"{run}: the replay gives {counts['reads now']} reads and {counts['writes now']} "
                                f"writes, the VCD {counted['read']} and {counted['write']}")


# Causes of each unit's excess over its needed share, with the share of its own full-load power that each cause
# needs in the partial load (None: the unit's share). Each instance (a buffer or inverter by its source) takes the
# first class whose pattern matches. The SRAMs are apart: their counted accesses are the needed ones.
CAUSES = [
    ("law bus toggling the law registers of stopped lanes and disabled lines", "change 2", 0.0,
     r"u_delay\.g_lane\[[23]\]\.u_lane\.g_bank|u_line\.g_line\[[123]\]\.g_built\.u_mac\.g_bank"),
    ("registers of stopped lanes that still load", "change 2", 0.0, r"u_delay\.g_lane\[[23]\]"),
    ("line strobe carried to all four trackers", "change 2", 0.25, r"u_line\.line_valid_q"),
    ("crossbar's frame register, all 16 channels", "change 1", 0.5, r"u_xbar\.(frame_q|u_frame_gate)"),
    ("sub-aperture sums: 2 of 4 written, their addresses and enables", "", 0.5,
     r"u_line\.(g_sum\[\d\]\.u_ram\.(?!u_macro)|g_address|write_)"),
    ("running lanes, line and tracker", "", 1.0, r"g_lane\[[01]\]|g_line\[0\]"),
    ("disabled lines and trackers", "", 0.0, r"g_line\[[123]\]"),
    ("control shared by every lane, line or channel, with its clock and fanout buffers", "", 1.0,
     r"u_(delay|line|xbar|law)\.(?!g_)|u_track_hold_gate"),
    ("combinational logic and the buffers that it drives, not split further", "", None, r"."),
]


def needed_shares(sums, memory_power, accesses, words):
    """The release split's needed share of each unit (partial_units.py, same rules)."""
    def share(prefix):
        counted = {run: sum(number for (instance, _), number in accesses[run].items() if instance.startswith(prefix))
                   for run in ("partial", "full")}
        return counted["partial"] / counted["full"]
    line_memory = memory_power["line former"]["full"] / sums["line former"]["full"]
    delay_memory = memory_power["delay stage"]["full"] / sums["delay stage"]["full"]
    return {
        "link receiver": 1.0, "crossbar": 0.5,
        "delay stage": delay_memory * share("u_core.u_delay") + (1 - delay_memory) * 0.5,
        "law memory": share("u_core.u_law"),
        "line former": line_memory * share("u_core.u_line") + (1 - line_memory) * 0.25,
        "trackers": 0.25, "output path": words, "control and test": 1.0, partial_units.CLOCK_ROOT: 1.0,
    }


def excess_by_cause(table, power, units, root, accesses, cases):
    """Split each unit's excess over its needed share by cause, and print the classes."""
    def group_of(instance):
        if instance in root:
            return partial_units.CLOCK_ROOT
        unit = units.get(instance, "(top)")
        for name, members in partial_units.GROUPS:
            if unit in members:
                return name
        return None

    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    memory_power = collections.defaultdict(lambda: collections.defaultdict(float))
    for run in ("partial", "full"):
        for instance, value in power[run].items():
            group = group_of(instance)
            sums[group][run] += value
            if "u_macro" in instance:
                memory_power[group][run] += value
    words = sum(shot[0].window_frames // 4 + len(shot[0].lines()) + 1 for shot in cases["partial"][0]) / \
        sum(shot[0].window_frames // 4 + len(shot[0].lines()) + 1 for shot in cases["full"][0])
    shares = needed_shares(sums, memory_power, accesses, words)
    print("partial estimate: each unit's excess over its needed share, split by cause, mW")
    print(f"    {'partial':>8} {'full':>8} {'needs':>6} {'excess':>7}  cause")
    for unit in ("line former", "delay stage", "crossbar", "trackers", "law memory"):
        classes = collections.defaultdict(lambda: [0.0, 0.0])
        needs = {}
        for instance in power["full"]:
            if group_of(instance) != unit:
                continue
            if "u_macro" in instance:
                label, change, need = "SRAM accesses, each one needed", "", None
            else:
                key = table.source.get(instance, instance)
                for label, change, need, pattern in CAUSES:
                    if re.search(pattern, key):
                        break
            classes[label, change][0] += power["partial"].get(instance, 0.0)
            classes[label, change][1] += power["full"][instance]
            needs[label, change] = need
        total_partial = sum(value[0] for value in classes.values())
        total_full = sum(value[1] for value in classes.values())
        print(f"  {unit}: {total_partial:.3f} of {total_full:.3f} mW, "
              f"{total_partial - shares[unit] * total_full:+.3f} over its share of {100 * shares[unit]:.1f}%")
        at_cause = 0.0
        for (label, change), (partial, full) in sorted(classes.items(), key=lambda item: -item[1][1]):
            need = needs[label, change]
            if need is None:
                need = partial / full if label.startswith("SRAM") else shares[unit]
            excess = partial - need * full
            at_cause += excess
            note = f" ({change})" if change else ""
            print(f"    {partial:>8.3f} {full:>8.3f} {100 * need:>5.0f}% {excess:>+7.3f}  {label}{note}")
        print(f"    {'':>8} {'':>8} {'':>6} {total_partial - shares[unit] * total_full - at_cause:>+7.3f}  "
              f"how the work is spread over the causes, against the unit's single share")


def running_lanes(shots):
    """Lanes with an enabled element in the first window of a case."""
    return {element // 4 for element in range(16) if shots[0][0].element_enabled(element)}


def field_gates(table, cases, span, runs):
    """Change 1: one clock gate per 10-bit channel field in the link FIFO entries, the frame assembler and the
    crossbar. The savings are the partial load's, and the new gates cost something in every run."""
    shots, beats = cases["partial"]
    frames = beats["frame"]
    window_frames = sum(shot[0].window_frames for shot in shots)
    masked = sum(max(0, shot[0].window_frames - UNMASKED_FIRST - UNMASKED_LAST) for shot in shots)
    packet_beats = beats["start"] + beats["other"] - 2 * frames
    link_cycles = span["partial"] / LINK_PERIOD_PS
    for _, start, _ in shots:
        channels = {(start + element) % 16 for element in range(16) if shots[0][0].element_enabled(element)}
        if len(channels) != 8 or any(((channel + 8) % 16 in channels) for channel in channels):
            raise EstimateError("the partial case does not enable one channel of each pair (j, j + 8)")
    fields = 0.5
    change = Change("Channel-field clock gates (P4)")
    fifo = table.select(r"u_link_rx\.u_fifo\.g_entry\[\d+\]\.data_q",
                        r"u_link_rx\.u_fifo\.g_entry\[\d+\]\.(data_q|u_gate\.u_cell)")
    beat = table.select(r"u_link_rx\.u_assembler\.beat_q", r"u_link_rx\.u_assembler\.(beat_q|u_beat_gate\.u_cell)")
    assembled = table.select(r"u_link_rx\.u_assembler\.frame_q",
                             r"u_link_rx\.u_assembler\.(frame_q|u_frame_gate\.u_cell)")
    crossbar = table.select(r"u_xbar\.frame_q", r"u_xbar\.(frame_q|u_frame_gate\.u_cell)")
    share_low = 2 * masked / link_cycles
    share_high = 2 * masked / (2 * frames + packet_beats)
    fifo_p = table.total("partial", fifo)
    change.add("link FIFO entries: 656 flops and their clock and fanout buffers",
               tuple(-fields * fifo_p * share for share in (share_low, (share_low + share_high) / 2, share_high)),
               0.0, f"{fifo_p:.3f} mW in the partial load; half the fields skip {masked} of {frames} frames "
                    f"(first {UNMASKED_FIRST} and last {UNMASKED_LAST} of each window load all): "
                    f"{100 * share_low:.0f}% of the {link_cycles:.0f} writes if every write costs the same, "
                    f"{100 * share_high:.0f}% if idle beats cost nothing")
    # The beat register keeps only start beats, channels 0 to 7, so its masked fields depend on the aperture start
    beat_p = table.total("partial", beat)
    start_fields = sum(max(0, shot[0].window_frames - UNMASKED_FIRST - UNMASKED_LAST)
                       * sum(1 for channel in range(8)
                             if (channel - shot[1]) % 16 not in shot[0].elements()) / 8 for shot in shots)
    low, high = start_fields / (frames + packet_beats), start_fields / frames
    change.add("frame assembler's beat register: 80 flops", tuple(-beat_p * share for share in
                                                                  (low, (low + high) / 2, high)), 0.0,
               f"{beat_p:.3f} mW; masked fields of masked start beats, counted per window from its aperture start, "
               f"are {100 * low:.0f}% of its field loads with the {packet_beats} packet beats, {100 * high:.0f}% "
               f"without")
    assembled_p = table.total("partial", assembled)
    change.add("frame assembler's holding register: 160 flops", -fields * assembled_p * masked / frames, 0.0,
               f"{assembled_p:.3f} mW; {masked} of {frames} frames masked")
    crossbar_p = table.total("partial", crossbar)
    change.add("crossbar's frame register: 160 flops", -fields * crossbar_p, 0.0,
               f"{crossbar_p:.3f} mW; it loads only accepted frames ({window_frames}), and the window's mask holds "
               f"through each")

    # The new gates: 64 under the FIFO's entry gates, 8 under the beat gate, 16 under each frame gate. A gate under
    # another is clocked only while its parent is open, so 8 gates in each FIFO entry cost one entry gate, and a
    # gate under a frame gate costs the parent's power times its share of clocked cycles.
    entry_gates = table.select(r"u_link_rx\.u_fifo\.g_entry\[\d+\]\.u_gate\.u_cell", r"(?!)")
    gate_cost = {run: table.total(run, entry_gates) for run in runs}
    for run in runs:
        shots_run, beats_run = cases[run]
        frames_run = beats_run["frame"]
        packets_run = beats_run["start"] + beats_run["other"] - 2 * frames_run
        cycles_run = span[run] / CORE_PERIOD_PS
        accepted_run = sum(shot[0].window_frames for shot in shots_run)
        for pattern, count, loads in ((r"u_link_rx\.u_assembler\.u_beat_gate\.u_cell", 8, frames_run + packets_run),
                                      (r"u_link_rx\.u_assembler\.u_frame_gate\.u_cell", 16, frames_run),
                                      (r"u_xbar\.u_frame_gate\.u_cell", 16, accepted_run)):
            parent = table.select(pattern, r"(?!)")
            gate_cost[run] += count * table.total(run, parent) * loads / cycles_run
    synchronizer = table.select(r"u_link_rx\.u_fifo\.g_pointer_sync\[\d+\]\.u_read_sync\.(meta_q|sync_q)", r"(?!)")
    for run in runs:
        gate_cost[run] += 2 * table.mean(run, synchronizer)
    change.add("104 new clock gates and the mask enable's synchronizer", gate_cost["partial"], gate_cost["full"],
               "a gate under another costs its parent's power times its share of clocked cycles; two link-side "
               "synchronizer flops at the mean of the FIFO's", idle=gate_cost.get("idle", 0.0))
    return change


def excess_at_cause(table, shots, runs):
    """Change 2: each unit's excess over its share removed at its cause. The savings are taken above idle power, so
    the gating cells on the law bus are the only cost outside the partial load."""
    change = Change("Excess over the share, at its cause")
    off_lanes = sorted(set(range(4)) - running_lanes(shots))
    off_lines = sorted(set(range(4)) - set(shots[0][0].lines()))
    lanes = table.select(r"u_delay\.g_lane\[(" + "|".join(map(str, off_lanes)) + r")\]\.u_lane\.g_bank", r"(?!)")
    lines = table.select(r"u_line\.g_line\[(" + "|".join(map(str, off_lines)) + r")\]\.g_built\.u_mac\.g_bank",
                         r"(?!)")
    law_bus = table.select(r"(?!)", r"^_")
    law_bus = {name for name in law_bus if table.units.get(name) == "u_core.u_law"}
    for what, names, bits in (("law registers of lanes without an enabled element", lanes, 22 * 4),
                              ("law registers of disabled lines", lines, 20 * 4)):
        saving = table.total("partial", names) - table.total("idle", names)
        cost = {run: bits * table.mean(run, law_bus) for run in runs}
        idle = (cost["idle"], cost["idle"] / 2, 0.0) if "idle" in cost else 0.0
        change.add(f"{what}: hold the law bus still there ({len(names)} flops)",
                   (-saving + cost["partial"], -saving + cost["partial"] / 2, -saving),
                   (cost["full"], cost["full"] / 2, 0.0),
                   f"{saving:.3f} mW above their idle power, the law bus toggling their data inputs; {bits} gating "
                   f"cells at the "
                   f"mean power of the law memory's buffers ({table.mean('full', law_bus) * 1000:.2f} uW)", idle=idle)
    strobe = table.select(r"(?!)", r"u_line\.line_valid_q")
    strobe_saving = table.total("partial", strobe) - table.total("idle", strobe)
    change.add("line strobe to the trackers of disabled lines", -0.75 * strobe_saving, 0.0,
               f"{strobe_saving:.3f} mW above idle in the buffers that carry it to four trackers; three of four "
               f"gated")
    residue = table.select(r"u_delay\.g_lane\[(" + "|".join(map(str, off_lanes)) + r")\]\.u_lane\.(?!g_bank)",
                           r"(?!)")
    residue_saving = table.total("partial", residue) - table.total("idle", residue)
    change.add("registers of stopped lanes that still load", -residue_saving, 0.0,
               f"{residue_saving:.3f} mW above idle in lanes {', '.join(map(str, off_lanes))}")
    return change


def main():
    parser = argparse.ArgumentParser(description="Estimate the partial-load power plan in both loads")
    parser.add_argument("netlist", help="Verilog netlist of the measured layout")
    parser.add_argument("--report", required=True, help="folder of the power check's reports")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of every cell, one corner")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clock-pad", default="u_pad_clk")
    parser.add_argument("--scope", default="paut_tb/dut")
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--limit", type=float, default=44.5, help="ratio that the plan must reach, percent")
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    try:
        # Take a report over whole runs, since the cases' link beats below are counted over whole runs
        with open(report / "spans.csv") as table:
            taken = {row["run"]: row.get("taken_over") for row in csv.DictReader(table)}
        if any(taken.get(run) != "whole run" for run in ("partial", "full")):
            raise gate_netlist.Unreadable(f"{report} takes the loads over their windows; the estimate needs a power "
                                          f"check made with POWER_WHOLE_RUNS=1")
        print("partial estimate: reading the instance powers", flush=True)
        power, units = partial_units.read_instances(report / "instances.csv", args.corner)
        cells = gate_netlist.read_liberty(args.liberty)
        design = gate_netlist.Design(gate_netlist.read_verilog(args.netlist), cells)
        pad = design.netlist.instances.get(args.clock_pad)
        if pad is None:
            raise gate_netlist.Unreadable(f"no clock pad {args.clock_pad}")
        root = partial_units.clock_root(design, design.pin_net(pad, "p2c"))
        table = Table(power, units, root, buffer_sources(design))

        print("partial estimate: counting SRAM accesses in partial.vcd and full.vcd", flush=True)
        tables = macro_energy.read_tables(args.liberty)
        memories = {name: instance.master for name, instance in design.netlist.instances.items()
                    if instance.master in tables}
        with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
            futures = {run: pool.submit(macro_energy.count_events, str(report / f"{run}.vcd"), args.scope,
                                        memories, tables) for run in ("partial", "full")}
            events = {run: future.result() for run, future in futures.items()}
        span = {run: events[run][1] for run in events}
        accesses = {run: partial_units.count_accesses(events[run][0], memories, tables) for run in events}

        print("partial estimate: replaying the partial and workload cases in the reference model", flush=True)
        cases = {"partial": run_case(pathlib.Path(args.cases) / "partial" / "commands.hex"),
                 "full": run_case(pathlib.Path(args.cases) / "workload" / "commands.hex")}
    except (gate_netlist.Unreadable, OSError, model.CaseError) as error:
        print(f"partial estimate: ERROR: {error}")
        return 2

    base = {run: sum(power[run].values()) for run in ("partial", "full")}
    print(f"partial estimate: {args.corner} corner, core cells and SRAMs: partial {base['partial']:.3f} mW, "
          f"full {base['full']:.3f} mW, {100 * base['partial'] / base['full']:.2f}%")
    for run in ("partial", "full"):
        shots, beats = cases[run]
        print(f"partial estimate: {run}: {span[run] / 1e6:.3f} us, {len(shots)} windows of "
              f"{', '.join(str(shot[0].window_frames) for shot in shots)} frames, {beats['frame']} frames and "
              f"{beats['start'] + beats['other'] - 2 * beats['frame']} packet beats on the link")

    excess_by_cause(table, power, units, root, accesses, cases)

    changes = []

    # Change 1: one clock gate per 10-bit channel field in the link FIFO entries, the frame assembler and the crossbar
    try:
        changes.append(field_gates(table, cases, span, ("partial", "full")))
    except EstimateError as error:
        print(f"partial estimate: ERROR: {error}")
        return 2

    # Change 2: each unit's excess over its share, at its cause
    changes.append(excess_at_cause(table, cases["partial"][0], ("partial", "full")))
    on_lanes = running_lanes(cases["partial"][0])

    # Change 3: clock root and the test logic on clk
    change = Change("Clock root and test logic on clk (P3)")
    sinks = collections.Counter()
    root_nets = set()
    for name in root:
        instance = design.netlist.instances[name]
        for pin in design.cells[instance.master].outputs():
            net = design.pin_net(instance, pin)
            if net is not None:
                root_nets.add(net)
    root_nets.add(design.pin_net(pad, "p2c"))
    for name, instance in design.netlist.instances.items():
        if name in root or instance.master not in design.cells:
            continue
        if any(bit in root_nets for bits in instance.connections.values() for bit in bits):
            sinks[name] += 1
    gateable = {name for name in sinks if re.search(r"\.(bist_fail_q|mbist_hold_q)", name)}
    kept = {name for name in sinks if re.search(r"(u_request_sync|request_previous_q)", name)}
    ungated = collections.Counter()
    for instance, pin, _ in design.flops():
        roots = design.trace_clock(design.pin_net(instance, pin))
        if not any(kind == "gate" for kind, _, _ in roots):
            clocks = sorted({name for kind, name, _ in roots if kind == "port"}) or ["other"]
            if "link_clk" in clocks:
                # The link flops take clk through the link clock's test multiplexer
                clocks = ["link_clk"]
            unit = re.sub(r"\[\d+\]", "[*]", ".".join(instance.name.split("$")[0].split(".")[:-1]))
            ungated[", ".join(clocks), unit] += 1
    print(f"partial estimate: {sum(ungated.values())} flops behind no clock gate, by clock and unit:")
    for (clock, unit), number in sorted(ungated.items()):
        print(f"    {clock:<9} {number:>3}  {unit}")
    saving = {run: table.total(run, gateable) for run in ("partial", "full")}
    root_power = {run: table.total(run, root) for run in ("partial", "full")}
    change.add(f"{len(gateable)} ungated flops on clk that hold only test results, behind one gate",
               -saving["partial"], -saving["full"],
               f"{saving['full'] * 1000:.1f} uW; the MBIST request synchronizer and edge detector ({len(kept)} flops) "
               f"stay on the running clock, and the controller is already gated")
    shares = [0.0, 0.5, 1.0]
    change.add(f"root buffers: {len(gateable) - 1} fewer of {len(sinks)} sinks",
               tuple(-root_power["partial"] * (len(gateable) - 1) / len(sinks) * share for share in shares),
               tuple(-root_power["full"] * (len(gateable) - 1) / len(sinks) * share for share in shares),
               f"{root_power['full']:.3f} mW in {len(root)} buffers; from nothing, if the trunk takes it all, to a "
               f"share even over their sinks")
    changes.append(change)

    # Change 4: delay lanes with words of two new samples
    change = Change("Delay lanes: words of two new samples")
    simulated = {run: delay_accesses(cases[run][0]) for run in ("partial", "full")}
    try:
        check_replay(simulated, accesses)
    except EstimateError as error:
        print(f"partial estimate: ERROR: {error}")
        return 2
    # The stopped lanes' registers are taken by change 2, so the partial load counts the running lanes here
    on = "|".join(map(str, sorted(on_lanes)))
    lanes_of = {"partial": rf"u_delay\.g_lane\[({on})\]", "full": r"u_delay\.g_lane\[\d\]"}
    ram, new_ram = {}, {}
    for run in ("partial", "full"):
        counts = simulated[run]
        ram[run] = table.total(run, {name for name in memories if re.search(lanes_of[run], name)})
        now = counts["reads now"] + counts["writes now"]
        new_ram[run] = ram[run] * (counts["reads then"] + counts["writes then"]) / now - ram[run]
        print(f"partial estimate: delay lanes, {run}: now {counts['reads now']} reads and {counts['writes now']} "
              f"writes (as counted in the VCD); then {counts['reads then']} reads and {counts['writes then']} writes; "
              f"{counts['frames with two reads']} frames need two reads, "
              f"{counts['samples from the write holding register']} take x[n] from the write holding register, "
              f"{counts['slots over four reads']} slots of a lane need more than four reads (at most "
              f"{counts['most reads in a slot']})")
    change.add("four 512x32 SRAMs: accesses", new_ram["partial"], new_ram["full"],
               f"{ram['partial']:.3f} and {ram['full']:.3f} mW now in the running lanes, priced per counted access")

    def lane_total(run, register):
        return table.total(run, table.select(lanes_of[run] + r"\.u_lane\." + register))

    for what, register, factor, basis in (
            ("previous-sample register: 160 flops, one 10-bit hold per element", r"previous_q", 1 / 8,
             "each entry now loads in every cycle as the four shift; the hold of x[2m] loads once in two frames"),
            ("write data register: 80 flops", r"write_data_q", 1 / 2, "loads only in write cycles")):
        change.add(what, -lane_total("partial", register) * (1 - factor), -lane_total("full", register) * (1 - factor),
                   f"{lane_total('full', register):.3f} mW in the full load; new power {factor:g} of it: {basis}")
    factor = {run: simulated[run]["reads then"] / simulated[run]["reads now"] for run in ("partial", "full")}
    read_data = {run: lane_total(run, r"u_ram\.read_data_q") for run in ("partial", "full")}
    change.add("read data register: 128 flops", -read_data["partial"] * (1 - factor["partial"]),
               -read_data["full"] * (1 - factor["full"]), "loads once per read")

    # New registers: the held words, the gates of the held words and of the write holding registers, and the
    # prefetch registers that a slot with more than four reads needs
    input_gates = table.select(r"u_delay\.g_lane\[\d\]\.u_lane\.u_input_gate\.u_cell", r"(?!)")
    running = {"partial": len(on_lanes), "full": 4}
    for run in ("partial", "full"):
        added = read_data[run] * factor[run] * 20 / 32
        gates = 2 * 4 * running[run] * table.mean(run, input_gates)
        prefetch = read_data[run] / simulated[run]["reads now"] * 20 / 32 * \
            simulated[run]["frames with two reads"] * 2
        simulated[run]["added"] = (added * 1.5 + gates + prefetch, added * 1.25 + gates + prefetch / 2, added + gates)
    change.add("320 held-word flops, 32 gates, a 20-bit select per lane, prefetch registers",
               simulated["partial"]["added"], simulated["full"]["added"],
               "20 flops load per read at the read data register's energy per flop; each gate at the mean power of "
               "the lanes' input gates; the select from nothing to half the held words' power; a prefetch of up to "
               "two words for each frame with two reads; the port-B scheduler not priced")
    changes.append(change)

    # Print the table and the ratio
    print()
    print(f"{'change, mW: most saving, central, least saving':<70} {'partial':>22} {'full':>22}")
    totals = [[0.0, 0.0] for _ in range(3)]
    for change in changes:
        print(change.name)
        for what, values, basis in change.rows:
            partial, full = values["partial"], values["full"]
            print(f"  {what:<68} {partial[2]:>+7.3f} {partial[1]:>+7.3f} {partial[0]:>+7.3f} "
                  f"{full[2]:>+7.3f} {full[1]:>+7.3f} {full[0]:>+7.3f}")
            print(f"      {basis}")
        partial, full = change.sums()
        print(f"  {'sum':<68} {partial[2]:>+7.3f} {partial[1]:>+7.3f} {partial[0]:>+7.3f} "
              f"{full[2]:>+7.3f} {full[1]:>+7.3f} {full[0]:>+7.3f}")
        for index in range(3):
            totals[index][0] += partial[index]
            totals[index][1] += full[index]
    print()
    ratios = {}
    for label, partial_index, full_index in (("lowest", 2, 0), ("central", 1, 1), ("highest", 0, 2)):
        partial = base["partial"] + totals[partial_index][0]
        full = base["full"] + totals[full_index][1]
        ratios[label] = 100 * partial / full
        print(f"partial estimate: {label} ratio: partial {partial:.3f} mW, full {full:.3f} mW, "
              f"{ratios[label]:.2f}%")
    verdict = "reaches" if ratios["central"] <= args.limit else "does not reach"
    print(f"partial estimate: the central estimate {verdict} {args.limit:g}% at the {args.corner} corner "
          f"({ratios['central']:.2f}%, between {ratios['lowest']:.2f}% and {ratios['highest']:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
