#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

SIDES = ("north", "east", "south", "west")
LINK_PORTS = re.compile(r"^(link_data\[\d+\]|link_ctl|link_clk)$")
OUTPUT_LINK_PORTS = re.compile(r"^(out_data\[\d+\]|out_valid|out_start|out_clk)$")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENTATIONS = {"N": "R0", "FS": "MX"}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    try:
        for line in open(path):
            match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    except OSError as error:
        raise Unreadable(f"settings {path}: {error}")
    return settings


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)", body)
            if size and kind:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def read_def(path):
    """Read the parts of a DEF that the checks need: die, rows, tracks, components, pins and nets."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = {"rows": [], "tracks": set(), "components": {}, "pins": {}, "supply_pins": {}, "nets": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale))
    for match in re.finditer(r"^TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER (\S+)", text, re.M):
        design["tracks"].add(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"DEF {path}: no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.S | re.M):
            if re.search(r"\+ USE (POWER|GROUND)", match.group(3)):
                design["supply_pins"][match.group(1)] = match.group(2)
            else:
                design["pins"][match.group(1)] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"DEF {path}: no NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.S | re.M):
        name, body = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", body)

    # Take the connections of special nets too, which hold the ports on the pads
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", section.group(1), re.M):
            name, body = match.groups()
            design["nets"].setdefault(name, re.findall(r"\( (\S+) (\S+) \)", body))
    return design


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, label, problems):
        if problems:
            self.misses += 1
            print(f"check: {label}: MISS")
            for problem in problems[:12]:
                print(f"  {problem}")
            if len(problems) > 12:
                print(f"  and {len(problems) - 12} more")
        else:
            print(f"check: {label}: ok")


def box(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def gap(first, second):
    return max(second[0] - first[2], first[0] - second[2], second[1] - first[3], first[1] - second[3])


def check_start(checker, floorplan, masters, settings):
    core = (min(row[0] for row in floorplan["rows"]), min(row[1] for row in floorplan["rows"]),
            max(row[2] for row in floorplan["rows"]), max(row[3] for row in floorplan["rows"]) + 3.78)
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    unknown = set()
    for component in floorplan["components"].values():
        if component["master"] not in masters:
            unknown.add(component["master"])
            continue
        master_width, master_height, kind = masters[component["master"]]
        if kind in ("CORE", "BLOCK"):
            area += master_width * master_height
    utilization = 100.0 * area / (width * height)
    target = float(settings["CORE_UTILIZATION"])
    print(f"check: start: core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}% (target {target:.0f}%)")
    problems = [f"no LEF size for {master}" for master in sorted(unknown)]
    if abs(utilization - target) > 1.5:
        problems.append(f"starting utilization {utilization:.1f}% is not within 1.5 points of {target:.0f}%")
    if abs(width - height) > 3.78:
        problems.append(f"core {width:.2f} x {height:.2f} um is not square")
    checker.report("starting utilization and square core", problems)
    return core


def side_of(component, die, masters):
    shape = box(component, masters)
    x, y = (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def check_pads(checker, design, masters, core, settings):
    die = design["die"]
    pads = {name: component for name, component in design["components"].items()
            if component["master"].startswith("sg13g2_IOPad")}
    by_side = {side: [] for side in SIDES}
    for name, component in pads.items():
        if component["x"] is None:
            continue
        by_side[side_of(component, die, masters)].append(name)
    per_side = int(settings["PADS_PER_SIDE"])
    problems = [f"{side} holds {len(names)} pads, not {per_side}" for side, names in by_side.items() if len(names) != per_side]
    corners = [name for name, component in design["components"].items() if component["master"] == "sg13g2_Corner"]
    if len(corners) != 4:
        problems.append(f"{len(corners)} corner cells, not 4")
    checker.report("pads per side", problems)

    # Count the I/O supply pads, and find the supply ports that feed the grid
    problems = []
    for master in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
        count = sum(1 for component in pads.values() if component["master"] == master)
        if count != 8:
            problems.append(f"{count} {master} pads, not 8")
    if not design["supply_pins"]:
        problems.append("the DEF has no supply ports")
    checker.report("I/O supply pads and supply ports", problems)

    # Find each port's pad and side
    port_pad = {}
    for net, connections in design["nets"].items():
        ports = [pin for component, pin in connections if component == "PIN"]
        for port in ports:
            for component, pin in connections:
                if component in pads and pin == "pad":
                    port_pad[port] = component
    for port in design["pins"]:
        if port not in port_pad:
            for component, pin in design["nets"].get(design["pins"][port], []):
                if component in pads:
                    port_pad[port] = component
    side = {name: next(s for s in SIDES if name in by_side[s]) for names in by_side.values() for name in names}
    problems = []
    for port in design["pins"]:
        pad = port_pad.get(port)
        if pad is None or pad not in side:
            problems.append(f"port {port} has no placed pad")
            continue
        where = side[pad]
        if LINK_PORTS.match(port):
            wanted = ("north", "east") if port != "link_clk" else ("north",)
        elif OUTPUT_LINK_PORTS.match(port):
            wanted = ("south",)
        else:
            wanted = ("west",)
        if where not in wanted:
            problems.append(f"port {port} sits on the {where} side, not {' or '.join(wanted)}")

    # Hold the corner and middle pins to their places
    def order(names, horizontal):
        key = (lambda name: pads[name]["x"]) if horizontal else (lambda name: pads[name]["y"])
        return sorted(names, key=key)
    north = order(by_side["north"], True)
    south = order(by_side["south"], True)
    west = order(by_side["west"], False)
    if port_pad.get("link_clk") != (north[-1] if north else None):
        problems.append("link_clk is not the pad at the northeast corner")
    if port_pad.get("clk") != (west[0] if west else None):
        problems.append("clk is not the southernmost west pad")
    if port_pad.get("out_clk") in south:
        middle = south.index(port_pad["out_clk"])
        if abs(middle - (len(south) - 1) / 2) > 1:
            problems.append(f"out_clk is pad {middle} of {len(south)} on the south side, not in the middle")
    checker.report("pin edges", problems)

    # Count the core supply pads on each side
    problems = []
    for kind, master in (("VDD", "sg13g2_IOPadVdd"), ("VSS", "sg13g2_IOPadVss")):
        counts = {s: sum(1 for name in by_side[s] if pads[name]["master"] == master) for s in SIDES}
        if sum(counts.values()) != 5:
            problems.append(f"{sum(counts.values())} {kind} core pads, not 5")
        for s, count in counts.items():
            if count < 1:
                problems.append(f"no {kind} core pad on the {s} side")
        if counts["south"] < 2:
            problems.append(f"the south side holds {counts['south']} {kind} core pads, not the second pair")
    checker.report("core supply pads", problems)

    # Keep the ring space between the pads and the core
    inner = (die[0] + float(settings["SEAL_RING"]) + float(settings["BOND_PAD"]) + float(settings["PAD_DEPTH"]),
             die[1] + float(settings["SEAL_RING"]) + float(settings["BOND_PAD"]) + float(settings["PAD_DEPTH"]),
             die[2] - float(settings["SEAL_RING"]) - float(settings["BOND_PAD"]) - float(settings["PAD_DEPTH"]),
             die[3] - float(settings["SEAL_RING"]) - float(settings["BOND_PAD"]) - float(settings["PAD_DEPTH"]))
    space = min(core[0] - inner[0], core[1] - inner[1], inner[2] - core[2], inner[3] - core[3])
    wanted = float(settings["CORE_RING_SPACE"])
    checker.report(f"pad-to-core space {space:.1f} um", [] if space >= wanted - 0.01 else [f"under {wanted:.0f} um for the core ring"])


def check_macros(checker, design, masters, core, settings):
    macros = {name: component for name, component in design["components"].items()
              if masters.get(component["master"], (0, 0, ""))[2] == "BLOCK"}
    halo = float(settings["MACRO_HALO"])
    spacing = float(settings["MACRO_SPACING"])
    boxes = {name: box(component, masters) for name, component in macros.items()}
    problems = []
    for name, component in macros.items():
        if component["orient"] not in ORIENTATIONS:
            problems.append(f"{name} is in {component['orient']}, not R0 or MX")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status']}, not fixed")
        shape = boxes[name]
        if shape[0] < core[0] - 0.01 or shape[1] < core[1] - 0.01 or shape[2] > core[2] + 0.01 or shape[3] > core[3] + 0.01:
            problems.append(f"{name} leaves the core")
    checker.report(f"macro orientation ({len(macros)} macros)", problems)

    problems = []
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if gap(boxes[name], boxes[other]) < spacing - 0.01:
                problems.append(f"{name} and {other} are {gap(boxes[name], boxes[other]):.1f} um apart, under {spacing:.0f}")
        # Face the pin edge onto a free channel: the bottom edge in R0, the top edge in MX
        shape = boxes[name]
        if macros[name]["orient"] == "N":
            strip = (shape[0], shape[1] - spacing, shape[2], shape[1])
        else:
            strip = (shape[0], shape[3], shape[2], shape[3] + spacing)
        if strip[1] < core[1] - 0.01 or strip[3] > core[3] + 0.01:
            problems.append(f"{name} faces its pins out of the core")
        for other in names:
            if other != name and gap(strip, boxes[other]) < 0:
                problems.append(f"{name} faces its pins into {other}")
    checker.report("macro spacing and pin channels", problems)

    problems = []
    for name, component in design["components"].items():
        if component["x"] is None or masters.get(component["master"], (0, 0, ""))[2] != "CORE":
            continue
        shape = box(component, masters)
        for macro, macro_box in boxes.items():
            if gap(shape, macro_box) < halo - 0.01:
                problems.append(f"{name} lies {max(gap(shape, macro_box), 0):.1f} um from {macro}, inside its {halo:.0f} um halo")
    checker.report("macro halos", problems)


def check_scan(checker, design, settings):
    components = design["components"]
    pins_of = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            pins_of.setdefault(net, []).append((component, pin))
    scan_cells = {name for name, component in components.items() if component["master"].startswith("sg13g2_sdfrbp")}
    chains = int(settings["SCAN_CHAINS"])

    # Find the core side of a port's pad
    def pad_inner(port):
        for component, pin in pins_of.get(design["pins"].get(port, ""), []):
            for inner in ("p2c", "c2p"):
                if (component, inner) in net_of:
                    return component, net_of[(component, inner)]
        return None, None

    # Mark falling-edge flops, whose clock comes from an inverter
    def falling(cell):
        clock_net = net_of.get((cell, "CLK"))
        return any(components.get(component, {}).get("master", "").startswith("sg13g2_inv") and pin == "Y"
                   for component, pin in pins_of.get(clock_net, []))

    # Follow a net through the buffers, delay cells and inverters that repair put in, to every load pin
    def loads_through(net):
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for component, pin in pins_of.get(current, []):
                master = components.get(component, {}).get("master", "")
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and (component, "X") in net_of:
                    frontier.append((net_of[(component, "X")], inversions))
                elif pin == "A" and master.startswith("sg13g2_inv") and (component, "Y") in net_of:
                    frontier.append((net_of[(component, "Y")], inversions + 1))
                else:
                    found.append((component, pin, inversions))
        return found, visited

    first_stage = re.compile(settings.get("SYNCHRONIZER_FIRST_STAGE", "").replace(".", r"\.").replace("*", ".*") + "$")
    problems = []
    lengths = []
    seen = set()
    for chain in range(chains):
        _, net = pad_inner(f"link_data[{chain}]")
        out_pad, out_net = pad_inner(f"out_data[{chain}]")
        if net is None or out_net is None:
            problems.append(f"chain {chain} has no scan input or output pad")
            continue
        cells = []
        while True:
            found, _ = loads_through(net)
            loads = [(component, inversions) for component, pin, inversions in found if pin == "SCD" and component in scan_cells]
            muxes = [component for component, pin, inversions in found if pin == "A1" and "u_scan_out_mux" in component]
            if muxes:
                if (muxes[0], "X") not in net_of or net_of[(muxes[0], "X")] != out_net:
                    problems.append(f"chain {chain} ends at {muxes[0]}, which does not drive out_data[{chain}]")
                break
            if len(loads) != 1:
                problems.append(f"chain {chain} breaks after {len(cells)} flops at net {net} ({len(loads)} scan loads)")
                break
            cell, inversions = loads[0]
            if inversions % 2:
                problems.append(f"chain {chain} inverts its data before {cell}")
            if cell in seen:
                problems.append(f"chain {chain} loops back to {cell}")
                break
            seen.add(cell)
            cells.append(cell)
            net = net_of.get((cell, "Q"))
        lengths.append(len(cells))
        if cells and first_stage.match(cells[-1].replace("\\", "")):
            problems.append(f"chain {chain} ends on synchronizer first stage {cells[-1]}")
        edges = [falling(cell) for cell in cells]
        if True in edges and False in edges and edges.index(False) < len(edges) - 1 - edges[::-1].index(True):
            problems.append(f"chain {chain} has a falling-edge flop behind a rising-edge one")
        print(f"check: scan chain {chain}: {len(cells)} flops, {sum(edges)} falling-edge at its head")
    missing = scan_cells - seen
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > 2:
        problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    if len(lengths) != chains:
        problems.append(f"{len(lengths)} chains traced, not {chains}")
    checker.report(f"{chains} balanced scan chains", problems)

    # Trace every scan enable back through buffers to the scan_en pad
    _, enable = pad_inner("scan_en")
    _, reach = loads_through(enable)
    loose = sorted(cell for cell in scan_cells if net_of.get((cell, "SCE")) not in reach)
    checker.report("scan enable on every scan flop", [f"{len(loose)} scan flops take SCE from elsewhere, such as {loose[0]}"] if loose else [])


def check_layers(checker, design, settings):
    problems = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in ROUTING_LAYERS:
            problems.append(f"{key} = {settings.get(key)} lies outside Metal1 to TopMetal2")
    if not problems and ROUTING_LAYERS.index(settings["MIN_ROUTING_LAYER"]) > ROUTING_LAYERS.index(settings["MAX_ROUTING_LAYER"]):
        problems.append("the lowest routing layer lies above the highest")
    for layer in ROUTING_LAYERS:
        if layer not in design["tracks"]:
            problems.append(f"no tracks on {layer}")
    for layer in design["tracks"]:
        if layer not in ROUTING_LAYERS:
            problems.append(f"tracks on {layer}, outside Metal1 to TopMetal2")
    checker.report(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}", problems)


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan chains of a placed design.")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", required=True, help="the flow's settings file")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
        lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
        lefs += [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in settings["SRAM_MACROS"].split()]
        masters = read_lef_sizes(lefs)
        print(f"check: read {len(masters)} cell sizes")
        floorplan = read_def(arguments.floorplan)
        print(f"check: read {arguments.floorplan}: {len(floorplan['components'])} components")
        placed = read_def(arguments.placed)
        print(f"check: read {arguments.placed}: {len(placed['components'])} components, {len(placed['nets'])} nets")
        if not floorplan["rows"]:
            raise Unreadable(f"DEF {arguments.floorplan}: no rows")
        unknown = sorted({component["master"] for component in placed["components"].values() if component["master"] not in masters})
        if unknown:
            raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
    except (Unreadable, KeyError) as error:
        print(f"check: ERROR: cannot read the inputs: {error}")
        print("FLOORPLAN CHECK FAIL")
        sys.exit(2)

    checker = Checker()
    core = check_start(checker, floorplan, masters, settings)
    check_pads(checker, placed, masters, core, settings)
    check_macros(checker, placed, masters, core, settings)
    check_scan(checker, placed, settings)
    check_layers(checker, placed, settings)
    if checker.misses:
        print(f"FLOORPLAN CHECK FAIL ({checker.misses} checks missed)")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
