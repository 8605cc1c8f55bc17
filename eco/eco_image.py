#!/usr/bin/env python3
# Layout picture of the ECO (writes doc/images/eco_readback.png)

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROTATED = {"W", "E", "FW", "FE"}
FILLER_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
LAYERS = [
    ("release 1.0 cells", 0xd8d8d8),
    ("pads and SRAMs", 0x909090),
    ("nets that the ECO rerouted", 0x1f77b4),
    ("cells that the ECO added", 0xd62728),
]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Read the die, the placed components and each net's routing text."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text,
                                                      re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, x, y, orientation = match.groups()
        components[name] = (master, int(x) / units, int(y) / units, orientation)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        body = match.group(2)
        routed = body.find("+ ROUTED")
        nets[match.group(1)] = body[routed:] if routed >= 0 else ""
    return units, die, components, nets


def segments(routing, units):
    """List the straight wire segments of a net's routing as (x1, y1, x2, y2) in microns."""
    found = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing):
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for first, second in zip(points, points[1:]):
            found.append((first[0] / units, first[1] / units, second[0] / units, second[1] / units))
    return found


def main():
    parser = argparse.ArgumentParser(description="Draw the ECO's added cells and rerouted nets over its start.")
    parser.add_argument("start_def", help="the ECO's start, routed DEF")
    parser.add_argument("final_def", help="the ECO's final, routed DEF")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Read the kit's cell sizes and both layouts
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
    lefs += [kit / f"sg13g2_sram/lef/{macro}.lef" for macro in os.environ["SRAM_MACROS"].split()]
    sizes = read_sizes(lefs)
    print(f"eco image: reading {args.start_def} and {args.final_def}")
    _, _, start_cells, start_nets = read_def(args.start_def)
    units, die, final_cells, final_nets = read_def(args.final_def)

    # Added logic cells and nets whose wires differ
    added = [name for name, (master, *_) in final_cells.items()
             if name not in start_cells and not master.startswith(FILLER_PREFIXES)]
    rerouted = [name for name, routing in final_nets.items() if start_nets.get(name) != routing and routing]
    if not added:
        sys.exit("eco image: ERROR: the final layout adds no cell to the start")

    # Draw the cells, the rerouted wires, and the added cells as markers large enough to see
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_readback")
    layers = [layout.layer(index + 1, 0) for index in range(len(LAYERS))]
    for name, (master, x, y, orientation) in final_cells.items():
        if master.startswith(FILLER_PREFIXES) or name in added:
            continue
        if master not in sizes:
            sys.exit(f"eco image: ERROR: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        group = 1 if master.startswith(PAD_PREFIXES) or master.startswith("RM_") else 0
        top.shapes(layers[group]).insert(db.DBox(x, y, x + width, y + height))
    half_wire = 0.002 * (die[2] - die[0])
    for name in rerouted:
        for x1, y1, x2, y2 in segments(final_nets[name], units):
            top.shapes(layers[2]).insert(db.DBox(min(x1, x2) - half_wire, min(y1, y2) - half_wire,
                                                 max(x1, x2) + half_wire, max(y1, y2) + half_wire))
    marker = 0.004 * (die[2] - die[0])
    for name in added:
        master, x, y, _ = final_cells[name]
        top.shapes(layers[3]).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))

    # Place the legend right of the die
    picture_height = int(round(args.width * 0.72))
    margin = 0.03 * (die[3] - die[1])
    pixel = (die[3] - die[1] + 2 * margin) / picture_height
    row = 30.0 * pixel
    left = die[2] + 20.0 * pixel
    text_layer = layout.layer(len(LAYERS) + 1, 0)
    for index, (label, _) in enumerate(LAYERS):
        bottom = die[3] - (index + 1) * row
        top.shapes(layers[index]).insert(db.DBox(left, bottom, left + 0.5 * row, bottom + 0.5 * row))
        label_text = db.DText(label, db.DTrans(db.DVector(left + 0.8 * row, bottom + 0.25 * row)))
        label_text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(label_text)
    frame_layer = layout.layer(len(LAYERS) + 2, 0)
    top.shapes(frame_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # Colour the layers and save the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (label, colour) in enumerate(LAYERS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = label
        view.insert_layer(view.end_layers(), node)
    for source, dither in ((f"{len(LAYERS) + 1}/0", 0), (f"{len(LAYERS) + 2}/0", 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = dither
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = db.DBox(die[0] - margin, die[1] - margin, die[0] - margin + args.width * pixel, die[3] + margin)
    view.save_image_with_options(args.output, args.width, picture_height, 0, 0, 0, target, False)
    print(f"eco image: {len(added)} cells added, {len(rerouted)} nets with other wires than at the start")
    print(f"eco image: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
