#!/usr/bin/env python3
# Release 2.0 floorplan

import argparse
import collections
import json
import math
import re
import sys

import gate_netlist

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
RASTER = 2.0

# Masters of the derivative's SRAMs by role
MASTERS = {
    "D": "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "L": "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "C": "RM_IHPSG13_1P_512x32_c2_bm_bist",
}
ROLES = {"D0": "D", "D1": "D", "D2": "D", "D3": "D", "L0": "L", "L1": "L", "L2": "L", "L3": "L",
         "C0": "C", "C1": "C", "O0": "C"}

# Logic that the derivative adds: unit, item, flops, clock gates
ALLOWANCE = [
    ("delay lanes", "holding registers, 16 elements of 10 bits", 160, 0),
    ("delay lanes", "held words, 16 elements of 20 bits", 320, 0),
    ("delay lanes", "port B fetched ahead, 4 lanes of 3 words of 20 bits", 240, 0),
    ("delay lanes", "addresses and tags of the words fetched ahead, 4 lanes of 3 of 11 bits", 132, 0),
    ("link FIFO", "mask synchronizer, 16 bits of 2 stages", 32, 0),
    ("link FIFO", "field gates, 8 entries of 8 fields", 0, 64),
    ("frame assembly", "field gates of the frame", 0, 16),
    ("crossbar", "field gates of the frame register", 0, 16),
]

# Units by instance name, the longest prefix first; the core's own scope holds the trackers' window hold
UNITS = [
    ("link capture", ["u_core.u_link_rx.u_capture."]),
    ("frame assembly", ["u_core.u_link_rx.u_assembler."]),
    ("link FIFO", ["u_core.u_link_rx.", "u_core.u_link_clock_mux.", "u_core.u_reset_sync_link."]),
    ("crossbar", ["u_core.u_xbar."]),
    ("delay lanes", ["u_core.u_delay."]),
    ("line MACs", ["u_core.u_line."]),
    ("trackers", ["u_core.g_line[", "u_core.u_track_hold_gate."]),
    ("output path", ["u_core.u_packer.", "u_core.u_obuf.", "u_core.u_olink."]),
    ("law memory, control and TAP", ["u_core.u_law.", "u_core.u_cfg.", "u_core.u_readback.", "u_core.u_shot.",
                                     "u_core.u_tap.", "u_core.u_mbist.", "u_core.u_scan_out_mux.",
                                     "u_core.u_reset_sync_core."]),
    ("trackers", ["u_core."]),
]

# Regions of rows, each holding the units named
REGION_UNITS = [
    (["north band", "east band"], ["link capture"]),
    (["northeast block"], ["link FIFO"]),
    (["channel A1", "channel A2", "spine"], ["delay lanes", "frame assembly", "crossbar"]),
    (["channel B", "southeast", "south band"], ["line MACs", "output path"]),
    (["center east", "west band", "middle"], ["trackers", "law memory, control and TAP"]),
]


def fail(message):
    print(f"floorplan: ERROR: {message}")
    sys.exit(2)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_synthesis(path):
    """Take each master's count and area from the synthesis cell report."""
    masters = {}
    try:
        for line in open(path):
            match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+((?:sg13g2|RM)_\S+)\s*$", line)
            if match:
                masters[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    except OSError as error:
        fail(f"synthesis report {path}: {error}")
    if not masters:
        fail(f"synthesis report {path} lists no cells")
    return masters


def read_areas(paths):
    areas = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"Liberty {path}: {error}")
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(2))
    return areas


def unit_of(name):
    name = name.replace("\\", "")
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix) and (best is None or len(prefix) > len(best[1])):
                best = (unit, prefix)
    return best[0] if best else None


def unit_areas(netlist_path, liberty_paths):
    """Split a netlist's cell area by unit. A cell without a hierarchical name takes the unit of the nearest named
    cell that it feeds."""
    try:
        cells = gate_netlist.read_liberty(liberty_paths)
        design = gate_netlist.Design(gate_netlist.read_verilog(netlist_path), cells)
    except (OSError, gate_netlist.Unreadable) as error:
        fail(str(error))
    areas = read_areas(liberty_paths)
    owners = {}
    queue = collections.deque()
    for name, instance in design.netlist.instances.items():
        unit = unit_of(name)
        if unit:
            owners[name] = unit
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
                if driver and driver[0] == "pin" and driver[1].name not in owners:
                    owners[driver[1].name] = owners[instance.name]
                    queue.append(driver[1])
    totals = collections.Counter()
    for name, instance in design.netlist.instances.items():
        if name in owners and instance.master in areas and not instance.master.startswith(("RM_", "sg13g2_IOPad")):
            totals[owners[name]] += areas[instance.master]
    return totals


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_release_macros(inventory_path, plan_path):
    """Read a release's core and SRAM boxes, in core coordinates, from the floorplan stage's inventory and plan."""
    try:
        inventory = json.load(open(inventory_path))
        plan = open(plan_path).read()
    except (OSError, ValueError) as error:
        fail(f"release floorplan {inventory_path}, {plan_path}: {error}")
    core = inventory["core"]
    sizes = {macro["name"]: (macro["width"], macro["height"]) for macro in inventory["macros"]}
    boxes = []
    for name, x, y in re.findall(r"-macro_name \{(\S+)\} -location \{(\S+) (\S+)\}", plan):
        if name not in sizes:
            fail(f"{plan_path} places {name}, which {inventory_path} lacks")
        width, height = sizes[name]
        left, bottom = float(x) - core[0], float(y) - core[1]
        boxes.append((left, bottom, left + width, bottom + height))
    if len(boxes) != len(sizes):
        fail(f"{plan_path} places {len(boxes)} of {len(sizes)} SRAMs")
    return core[2] - core[0], core[3] - core[1], boxes


def grid_cover(width, height, blocked, pitch, reach, step=20.0):
    """Count the points of a checkerboard grid that reach every point of the rows, taking first the point that reaches
    the most not yet reached, and adding a point where no grid point reaches, like the spare insertion."""
    targets = []
    for column in range(int(width // step)):
        for row in range(int(height // step)):
            x, y = (column + 0.5) * step, (row + 0.5) * step
            if not any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in blocked):
                targets.append((x, y))
    columns, rows = math.ceil(width / pitch), math.ceil(height / pitch)
    origin_x, origin_y = (width - columns * pitch) / 2.0, (height - rows * pitch) / 2.0
    nodes = [(origin_x + column * pitch, origin_y + row * pitch) for column in range(columns + 1)
             for row in range(rows + 1) if (column + row) % 2 == 0]
    reached = [{index for index, (x, y) in enumerate(targets) if abs(x - node_x) + abs(y - node_y) <= reach}
               for node_x, node_y in nodes]
    remaining = set(range(len(targets)))
    points = 0
    while remaining:
        best = max(reached, key=lambda found: len(found & remaining))
        taken = best & remaining
        if not taken:
            x, y = targets[min(remaining)]
            taken = {index for index in remaining if abs(targets[index][0] - x) + abs(targets[index][1] - y) <= reach}
        remaining -= taken
        points += 1
    return points


def main():
    parser = argparse.ArgumentParser(description="Size the derivative's core, place its SRAMs and check the plan.")
    parser.add_argument("--lef", action="append", required=True, help="SRAM LEF, once for each master")
    parser.add_argument("--synthesis", required=True, help="release 1.4's synthesis cell report")
    parser.add_argument("--netlist", required=True, help="release 1.4's final netlist, for the area of each unit")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty with the cells' areas")
    parser.add_argument("--cell-area", type=float, help="the derivative's synthesized cell area, in place of the estimate")
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--spacing", type=float, default=40.0)
    parser.add_argument("--band", type=float, default=60.0)
    parser.add_argument("--delay-channel", type=float, default=200.0)
    parser.add_argument("--line-channel", type=float, default=180.0)
    parser.add_argument("--spine", type=float, default=300.0)
    parser.add_argument("--pin-rows", type=float, default=80.0)
    parser.add_argument("--density", type=float, default=0.62)
    parser.add_argument("--die", type=float, default=2560.0)
    parser.add_argument("--release-floorplan", nargs=2, metavar=("MACROS.json", "PLAN.tcl"),
                        help="release 1.0's SRAM inventory and plan, to compare the spare grid's cover")
    parser.add_argument("--release-groups", type=int, default=56, help="spare groups of release 1.3")
    parser.add_argument("--spare-pitch", type=float, default=200.0)
    parser.add_argument("--spare-reach", type=float, default=215.0)
    args = parser.parse_args()
    problems = []

    # Size the SRAMs from their LEFs
    sizes = read_sizes(args.lef)
    for master in MASTERS.values():
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
    macro_area = sum(sizes[MASTERS[kind]][0] * sizes[MASTERS[kind]][1] for kind in ROLES.values())
    for kind, master in MASTERS.items():
        width, height = sizes[master]
        count = sum(1 for value in ROLES.values() if value == kind)
        print(f"floorplan: {count} x {master} {width:.2f} x {height:.2f} um, {count * width * height:.0f} um2")
    print(f"floorplan: SRAMs {macro_area:.0f} um2")

    # Take release 1.4's logic area from its synthesis, and add the derivative's logic
    masters = read_synthesis(args.synthesis)
    logic = sum(area for master, (count, area) in masters.items()
                if not master.startswith("RM_") and not master.startswith("sg13g2_IOPad"))
    for needed in ("sg13g2_dfrbpq_1", "sg13g2_mux2_1", "sg13g2_slgcp_1"):
        if needed not in masters:
            fail(f"the synthesis report lists no {needed}")
    flop = sum(masters[name][1] / masters[name][0] for name in ("sg13g2_dfrbpq_1", "sg13g2_mux2_1"))
    gate = masters["sg13g2_slgcp_1"][1] / masters["sg13g2_slgcp_1"][0]
    added = collections.Counter()
    for unit, item, flops, gates in ALLOWANCE:
        added[unit] += flops * flop + gates * gate
        print(f"floorplan: allowance {unit}: {item}: {flops} flops, {gates} gates")
    allowance = sum(added.values())
    flops = sum(entry[2] for entry in ALLOWANCE)
    gates = sum(entry[3] for entry in ALLOWANCE)
    cells = args.cell_area if args.cell_area else logic + allowance
    print(f"floorplan: release 1.4 logic {logic:.0f} um2; allowance {flops} flops at {flop:.2f} um2 and {gates} gates "
          f"at {gate:.2f} um2, {allowance:.0f} um2 ({100 * allowance / logic:.1f}%); cells {cells:.0f} um2"
          f"{' as given' if args.cell_area else ''}")

    # Size the square core on whole rows and sites, as the floorplan stage does
    side = math.sqrt((cells + macro_area) / (args.utilization / 100.0))
    height = up(side, ROW_HEIGHT)
    width = round(height / SITE_WIDTH) * SITE_WIDTH
    core_x = round((args.die - width) / 2.0 / SITE_WIDTH) * SITE_WIDTH
    core_y = round((args.die - height) / 2.0 / ROW_HEIGHT) * ROW_HEIGHT
    utilization = 100.0 * (cells + macro_area) / (width * height)
    print(f"floorplan: core {width:.2f} x {height:.2f} um ({side:.1f} um before rounding to rows), "
          f"at ({core_x:.2f}, {core_y:.2f}) in the die, starting utilization {utilization:.1f}%")

    def size(role):
        return sizes[MASTERS[ROLES[role]]]

    delay_width, delay_height = size("D0")
    line_width, line_height = size("L0")
    law_width, law_height = size("C0")
    halo = args.halo

    # Stack the delay pairs on the west side under the north band: D0 over D1 around channel A1, D2 over D3 around
    # channel A2, each pair facing into its channel
    places = {}
    west = up(args.band, SITE_WIDTH)
    places["D0"] = (west, down(height - args.band - delay_height, ROW_HEIGHT), "R0")
    places["D1"] = (west, down(places["D0"][1] - args.delay_channel - delay_height, ROW_HEIGHT), "MX")
    places["D2"] = (west, down(places["D1"][1] - args.spacing - delay_height, ROW_HEIGHT), "R0")
    places["D3"] = (west, down(places["D2"][1] - args.delay_channel - delay_height, ROW_HEIGHT), "MX")

    # Put the line SRAMs under the delay stack, L0 and L1 facing down into channel B, L2 and L3 up into it
    line_top = down(places["D3"][1] - args.spacing - line_height, ROW_HEIGHT)
    line_bottom = down(line_top - args.line_channel - line_height, ROW_HEIGHT)
    line_east = up(west + line_width + args.spacing, SITE_WIDTH)
    places["L0"] = (west, line_top, "R0")
    places["L1"] = (line_east, line_top, "R0")
    places["L2"] = (west, line_bottom, "MX")
    places["L3"] = (line_east, line_bottom, "MX")

    # Put C1 at the east end of channel B, in line with L0 and L1
    places["C1"] = (up(line_east + line_width + args.spacing, SITE_WIDTH), line_top, "R0")

    # Put O0 against the south and east bands, facing up into the trackers and the packer
    east_edge = width - args.band
    places["O0"] = (down(east_edge - law_width, SITE_WIDTH), up(args.band, ROW_HEIGHT), "MX")

    # Put C0 east of the spine, in line with D1's lower edge, facing down into the control logic
    places["C0"] = (up(west + delay_width + halo + args.spine + halo, SITE_WIDTH), places["D1"][1], "R0")

    boxes = {}
    for role, (x, y, orient) in places.items():
        macro_width, macro_height = size(role)
        boxes[role] = (x, y, x + macro_width, y + macro_height)

    # Check each SRAM: orientation, grid, inside the core with its halo and the bands
    for role, (x, y, orient) in places.items():
        box = boxes[role]
        if orient not in ("R0", "MX"):
            problems.append(f"{role} is in {orient}; its pins need R0 or MX")
        if abs(x / SITE_WIDTH - round(x / SITE_WIDTH)) > 1e-6 or abs(y / ROW_HEIGHT - round(y / ROW_HEIGHT)) > 1e-6:
            problems.append(f"{role} at ({x:.2f}, {y:.2f}) is off the sites and rows")
        if box[0] < args.band - 1e-6 or box[1] < args.band - 1e-6 or box[2] > width - args.band + 1e-6 \
                or box[3] > height - args.band + 1e-6:
            problems.append(f"{role} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) leaves the core "
                            f"less its {args.band:.0f} um bands")

    # Check every pair of SRAMs for overlap and spacing, which also keeps their halos apart
    roles = list(places)
    closest = None
    for index, first in enumerate(roles):
        for second in roles[index + 1:]:
            a, b = boxes[first], boxes[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < 0:
                problems.append(f"{first} and {second} overlap")
            elif gap < args.spacing - 1e-6:
                problems.append(f"{first} and {second} stand {gap:.2f} um apart, less than {args.spacing:.0f} um")
            if closest is None or gap < closest[0]:
                closest = (gap, first, second)
    print(f"floorplan: closest SRAMs {closest[1]} and {closest[2]}, {closest[0]:.2f} um apart")

    # Give the channels between facing pins
    channels = [
        ("channel A1", "D0", "D1", boxes["D0"][1] - boxes["D1"][3]),
        ("channel A2", "D2", "D3", boxes["D2"][1] - boxes["D3"][3]),
        ("channel B", "L0", "L2", boxes["L0"][1] - boxes["L2"][3]),
        ("pair gap", "D1", "D2", boxes["D1"][1] - boxes["D2"][3]),
        ("delay to line", "D3", "L0", boxes["D3"][1] - boxes["L0"][3]),
        ("spine", "D0", "C0", boxes["C0"][0] - boxes["D0"][2]),
        ("line to C1", "L1", "C1", boxes["C1"][0] - boxes["L1"][2]),
        ("C1 to O0", "O0", "C1", boxes["C1"][1] - boxes["O0"][3]),
    ]
    for name, first, second, value in channels:
        print(f"floorplan: {name:14s} {value:7.2f} um between {first} and {second}, "
              f"{max(0.0, value - 2 * halo):7.2f} um of rows")

    # Check that each SRAM's pin edge, the lower one in R0 and the upper one in MX, faces rows: the next SRAM that
    # overlaps it across, or the core's edge, must leave at least the narrowest channel
    for role, (x, y, orient) in places.items():
        box = boxes[role]
        facing = []
        for other, near in boxes.items():
            if other == role or near[2] <= box[0] or near[0] >= box[2]:
                continue
            if orient == "R0" and near[3] <= box[1]:
                facing.append((box[1] - near[3], other))
            elif orient == "MX" and near[1] >= box[3]:
                facing.append((near[1] - box[3], other))
        edge = (box[1], "the core edge") if orient == "R0" else (height - box[3], "the core edge")
        distance, other = min(facing + [edge])
        if distance - 2 * halo < args.pin_rows - 1e-6:
            problems.append(f"{role}'s pins face {other} {distance:.2f} um away, which leaves "
                            f"{distance - 2 * halo:.2f} um of rows, less than {args.pin_rows:.0f} um")
        print(f"floorplan: {role} ({orient}) faces {other} across {distance:.2f} um")

    # Mark the regions of rows, the first rectangle that holds a point winning, and the SRAMs with their halos
    # taking no rows
    def grown(role):
        box = boxes[role]
        return (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)

    north = grown("D0")[3]
    south = min(grown("L2")[1], grown("O0")[1])
    east = max(grown("O0")[2], grown("C0")[2])
    regions = [
        ("north band", (0.0, north, width, height)),
        ("south band", (0.0, 0.0, width, south)),
        ("west band", (0.0, south, grown("D0")[0], north)),
        ("east band", (east, south, width, north)),
        ("channel A1", (0.0, grown("D1")[3], grown("D0")[2], grown("D0")[1])),
        ("channel A2", (0.0, grown("D3")[3], grown("D2")[2], grown("D2")[1])),
        ("spine", (grown("D0")[2], grown("D3")[1], grown("C0")[0], north)),
        ("northeast block", (grown("C0")[0], grown("C0")[3], east, north)),
        ("center east", (grown("C0")[0], grown("C1")[3], east, grown("C0")[3])),
        ("channel B", (0.0, grown("L2")[3], grown("L1")[2], grown("L0")[1])),
        ("southeast", (grown("L1")[2], south, east, grown("C1")[3])),
        ("middle", (0.0, 0.0, width, height)),
    ]
    blocked = [grown(role) for role in places]
    counts = collections.Counter()
    columns = int(width / RASTER)
    rows = int(height / RASTER)
    for column in range(columns):
        x = (column + 0.5) * RASTER
        for row in range(rows):
            y = (row + 0.5) * RASTER
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in blocked):
                continue
            for name, box in regions:
                if box[0] <= x < box[2] and box[1] <= y < box[3]:
                    counts[name] += 1
                    break
    rows_area = {name: count * RASTER * RASTER for name, count in counts.items()}
    free = sum(rows_area.values())
    blocked_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in blocked)
    print(f"floorplan: rows outside the SRAMs and their halos {free:.0f} um2, "
          f"SRAMs with halos {blocked_area:.0f} um2")

    # Hold each group of regions to the placed area of its units at the placement density
    placed = unit_areas(args.netlist, args.liberty)
    placed_logic = sum(placed.values())
    growth = placed_logic / logic
    print(f"floorplan: release 1.4's placed logic {placed_logic:.0f} um2, {growth:.3f} times its synthesis")
    for names, units in REGION_UNITS:
        area = sum(rows_area.get(name, 0.0) for name in names)
        need = sum(placed[unit] + growth * added[unit] for unit in units)
        share = need / area if area else float("inf")
        verdict = "ok" if share <= args.density else "OVER"
        print(f"floorplan: {verdict:4s} {' + '.join(names)}: {area:.0f} um2 of rows for {', '.join(units)}, "
              f"{need:.0f} um2 placed, density {share:.2f}")
        if share > args.density:
            problems.append(f"{', '.join(units)} need density {share:.2f} in {' + '.join(names)}, "
                            f"over {args.density:.2f}")
    expected = placed_logic + growth * allowance
    print(f"floorplan: expected placed logic {expected:.0f} um2, {100 * (expected + macro_area) / (width * height):.1f}% "
          f"of the core with the SRAMs, {expected / free:.2f} of the rows")

    # Compare the spare grid's cover of the rows with release 1.x's, whose groups release 1.3 placed
    if args.release_floorplan:
        own = grid_cover(width, height, blocked, args.spare_pitch, args.spare_reach)
        release_width, release_height, release_boxes = read_release_macros(*args.release_floorplan)
        release_blocked = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in release_boxes]
        theirs = grid_cover(release_width, release_height, release_blocked, args.spare_pitch, args.spare_reach)
        groups = round(args.release_groups * own / theirs)
        print(f"floorplan: spare grid at {args.spare_pitch:.0f} um reaching {args.spare_reach:.0f} um covers every row "
              f"with {own} points, release 1.x's with {theirs}; about {groups} groups against release 1.3's "
              f"{args.release_groups}")

    # Write the SRAM table in core and die coordinates
    print("floorplan: role  master                           orient  core x    core y    die x     die y")
    for role in ("D0", "D1", "D2", "D3", "L0", "L1", "L2", "L3", "C0", "C1", "O0"):
        x, y, orient = places[role]
        print(f"floorplan: {role:4s}  {MASTERS[ROLES[role]]:32s} {orient:6s}  {x:8.2f}  {y:8.2f}  "
              f"{core_x + x:8.2f}  {core_y + y:8.2f}")
    for name, box in regions[:-1]:
        print(f"floorplan: region {name:15s} ({box[0]:7.2f}, {box[1]:7.2f}) to ({box[2]:7.2f}, {box[3]:7.2f}), "
              f"{rows_area.get(name, 0.0):7.0f} um2 of rows")
    print(f"floorplan: region middle, what the others leave, {rows_area.get('middle', 0.0):.0f} um2 of rows")

    if problems:
        for problem in problems:
            print(f"floorplan: FAIL: {problem}")
        sys.exit(1)
    print(f"floorplan: PASS: every SRAM inside the core, {args.spacing:.0f} um apart and facing rows; every region "
          f"within density {args.density:.2f}")


if __name__ == "__main__":
    main()
