#!/usr/bin/env python3
# Pin list for the board team

import argparse
import csv
import io
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))

import pad_plan  # noqa: E402

PAD_SIZE = (80.0, 180.0)
SIDES = ("north", "east", "south", "west")

# Direction, drive and supply of each pad cell
MASTERS = {
    "sg13g2_IOPadIn": ("input", "", "IOVDD 3.3 V"),
    "sg13g2_IOPadOut4mA": ("output", "4 mA", "IOVDD 3.3 V"),
    "sg13g2_IOPadOut16mA": ("output", "16 mA", "IOVDD 3.3 V"),
    "sg13g2_IOPadOut30mA": ("output", "30 mA", "IOVDD 3.3 V"),
    "sg13g2_IOPadVdd": ("core supply", "", "VDD 1.2 V"),
    "sg13g2_IOPadVss": ("core ground", "", "VSS 0 V"),
    "sg13g2_IOPadIOVdd": ("I/O supply", "", "IOVDD 3.3 V"),
    "sg13g2_IOPadIOVss": ("I/O ground", "", "IOVSS 0 V"),
}
SUPPLY_NAMES = {master: kind for kind, master in pad_plan.SUPPLY_MASTERS.items()}

# Board rules of single pins
NOTES = {
    "trst_n": "Release with ``tms`` high, and hold ``tms`` high for at least one rising edge of ``tck`` after",
}

COMPONENT = re.compile(r"^\s*-\s+(u_pad_\S+)\s+(sg13g2_IOPad\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
NET = re.compile(r"^\s*-\s+(\S+)\s+\(\s*PIN\s+\S+\s*\)\s+\(\s*(u_pad_\S+)\s+pad\s*\)")


def read_layout(path):
    units = None
    die = None
    pads = {}
    ports = {}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[2], numbers[3]
        elif match := COMPONENT.match(line):
            name, master, x, y, orientation = match.groups()
            pads[name] = (master, float(x), float(y), orientation)
        elif match := NET.match(line):
            ports[match.group(2)] = match.group(1)
    if units is None or die is None:
        sys.exit(f"pin_list: no units or die area in {path}")
    return units, (die[0] / units, die[1] / units), pads, ports


def place_pads(units, die, pads, ports):
    """Give each pad its side, its centre and its place along the side in the plan's order."""
    width, height = die
    placed = {side: [] for side in SIDES}
    for name, (master, x, y, orientation) in pads.items():
        if master not in MASTERS:
            sys.exit(f"pin_list: {name} is a {master}, which this list does not know")
        x, y = x / units, y / units
        if orientation in ("N", "FN", "S", "FS"):
            centre = (x + PAD_SIZE[0] / 2, y + PAD_SIZE[1] / 2)
        elif orientation in ("W", "FW", "E", "FE"):
            centre = (x + PAD_SIZE[1] / 2, y + PAD_SIZE[0] / 2)
        else:
            sys.exit(f"pin_list: {name} has orientation {orientation}")
        distances = {"west": centre[0], "east": width - centre[0], "south": centre[1], "north": height - centre[1]}
        side = min(distances, key=distances.get)
        signal = ports.get(name) or SUPPLY_NAMES.get(master, "")
        placed[side].append({"instance": name, "master": master, "side": side, "x": centre[0], "y": centre[1],
                             "signal": signal, "port": ports.get(name, "")})

    # The plan runs north and south from west to east, east and west from south to north
    for side, rows in placed.items():
        rows.sort(key=lambda row: row["x"] if side in ("north", "south") else row["y"])
    return placed


def match_plan(plan, placed):
    """Pair each planned row with the pad at its place, and report rows without pads and pads without rows."""
    errors = []
    for side in SIDES:
        rows = plan[side]
        pads = placed[side]
        for index in range(max(len(rows), len(pads))):
            row = rows[index] if index < len(rows) else None
            pad = pads[index] if index < len(pads) else None
            if pad is None:
                errors.append(f"{side} row {index + 1} ({row}) has no pad")
            elif row is None:
                errors.append(f"pad {pad['instance']} ({pad['signal']}) on the {side} side has no row")
            elif row in pad_plan.SUPPLY_MASTERS:
                if pad["master"] != pad_plan.SUPPLY_MASTERS[row] or pad["port"]:
                    errors.append(f"{side} row {index + 1} ({row}) holds pad {pad['instance']} ({pad['master']})")
            elif pad["port"] != row:
                errors.append(f"{side} row {index + 1} ({row}) holds pad {pad['instance']} "
                              f"({pad['port'] or pad['master']})")
            elif MASTERS[pad["master"]][0] not in ("input", "output"):
                errors.append(f"{side} row {index + 1} ({row}) holds supply pad {pad['instance']}")
    return errors


def check_edges(placed):
    """Hold the board's pin edges: link north and east, output link south, the rest west, clock at the corner."""
    errors = []
    for side, pads in placed.items():
        for pad in pads:
            port = pad["port"]
            if not port:
                continue
            if port.startswith("link_"):
                allowed = ("north", "east")
            elif port.startswith("out_"):
                allowed = ("south",)
            else:
                allowed = ("west",)
            if side not in allowed:
                errors.append(f"{port} is on the {side} side, expected {' or '.join(allowed)}")
    west = placed["west"]
    if not west or west[0]["port"] != "clk":
        errors.append("clk is not on the pad at the southwest corner")
    return errors


def number_pads(placed):
    """Number the pads clockwise from the west end of the north side."""
    rows = []
    rows += placed["north"]
    rows += list(reversed(placed["east"]))
    rows += list(reversed(placed["south"]))
    rows += placed["west"]
    return rows


def write_rst(rows, die, source):
    lines = [
        f".. generated by scripts/pin_list.py from {source}, do not edit",
        "",
        "Pin list",
        "========",
        "",
        f"The die is {die[0]:.0f} um square. Pads are numbered clockwise from the west end of the north side, and",
        "coordinates are the centres of the pad cells in um from the die's lower left corner. Signal pads take their",
        "I/O supply from IOVDD, and their core side from VDD. The same list is in ``pinout.csv``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 5 7 14 11 7 11 7 7 31",
        "",
        "   * - Pad",
        "     - Side",
        "     - Signal",
        "     - Direction",
        "     - Drive",
        "     - Supply",
        "     - x",
        "     - y",
        "     - Note",
    ]
    for number, row in enumerate(rows, start=1):
        direction, drive, supply = MASTERS[row["master"]]
        lines += [f"   * - {number}", f"     - {row['side']}", f"     - ``{row['signal']}``", f"     - {direction}",
                  f"     - {drive or '-'}", f"     - {supply}", f"     - {row['x']:.1f}", f"     - {row['y']:.1f}",
                  f"     - {NOTES.get(row['port'], '')}".rstrip()]
    return "\n".join(lines) + "\n"


def write_csv(rows, source):
    text = io.StringIO()
    text.write(f"# generated by scripts/pin_list.py from {source}, do not edit\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["pad", "side", "signal", "direction", "drive", "supply", "x_um", "y_um", "instance", "note"])
    for number, row in enumerate(rows, start=1):
        direction, drive, supply = MASTERS[row["master"]]
        writer.writerow([number, row["side"], row["signal"], direction, drive, supply, f"{row['x']:.1f}",
                         f"{row['y']:.1f}", row["instance"], NOTES.get(row["port"], "").replace("``", "")])
    return text.getvalue()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("rst")
    parser.add_argument("csv")
    parser.add_argument("--plan", help="a JSON file with the rows of each side, in place of the pad plan's")
    parser.add_argument("--source", default="the final DEF", help="what the header names as the source")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    # Read the rows and the layout's pads
    if arguments.plan:
        plan = json.load(open(arguments.plan))
    else:
        plan = {side: list(slots) for side, slots in zip(SIDES, (pad_plan.NORTH, pad_plan.EAST, pad_plan.SOUTH,
                                                                   pad_plan.WEST))}
    units, die, pads, ports = read_layout(arguments.def_file)
    placed = place_pads(units, die, pads, ports)
    print(f"pin_list: {len(pads)} pads on a die of {die[0]:.0f} x {die[1]:.0f} um, "
          f"{sum(len(rows) for rows in plan.values())} rows in the plan")

    # Stop on any pad without a row, row without a pad, or pin on the wrong edge
    errors = match_plan(plan, placed) + check_edges(placed)
    for error in errors:
        print(f"pin_list: ERROR: {error}")
    if errors:
        sys.exit(f"pin_list: FAIL: {len(errors)} errors")

    # Write or compare the list
    rows = number_pads(placed)
    outputs = {arguments.rst: write_rst(rows, die, arguments.source), arguments.csv: write_csv(rows, arguments.source)}
    if arguments.check:
        stale = [path for path, text in outputs.items()
                 if not pathlib.Path(path).exists() or pathlib.Path(path).read_text() != text]
        for path in stale:
            print(f"pin_list: ERROR: {path} does not match the layout; run make pinout")
        if stale:
            sys.exit("pin_list: FAIL")
        print(f"pin_list: PASS: {len(rows)} pads match the plan and the committed list")
        return
    for path, text in outputs.items():
        pathlib.Path(path).write_text(text)
        print(f"pin_list: wrote {len(rows)} pads to {path}")


if __name__ == "__main__":
    main()
