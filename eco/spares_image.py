#!/usr/bin/env python3
# Layout picture of the spare groups (writes doc/images/spare_cells.png)

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

from eco_image import FILLER_PREFIXES, PAD_PREFIXES, ROTATED, read_def, read_sizes, segments

SPARE = re.compile(r"^spare_(\d+)_")
LAYERS = [
    ("release 1.2 cells", 0xd8d8d8),
    ("pads and SRAMs", 0x909090),
    ("nets that the router moved", 0x1f77b4),
    ("spare groups", 0xd62728),
]


def main():
    parser = argparse.ArgumentParser(description="Draw the spare groups and the rerouted nets over release 1.2's layout.")
    parser.add_argument("start_def", help="release 1.2's routed DEF")
    parser.add_argument("final_def", help="release 1.3's routed DEF")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Read the kit's cell sizes and both layouts
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
    lefs += [kit / f"sg13g2_sram/lef/{macro}.lef" for macro in os.environ["SRAM_MACROS"].split()]
    sizes = read_sizes(lefs)
    print(f"spares image: reading {args.start_def} and {args.final_def}")
    _, _, start_cells, start_nets = read_def(args.start_def)
    units, die, final_cells, final_nets = read_def(args.final_def)

    # Gather each group's box, and the nets that are new or whose wires differ
    groups = {}
    for name, (master, x, y, orientation) in final_cells.items():
        match = SPARE.match(name)
        if not match:
            continue
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        box = groups.get(match.group(1))
        cell = (x, y, x + width, y + height)
        groups[match.group(1)] = cell if box is None else (min(box[0], cell[0]), min(box[1], cell[1]),
                                                             max(box[2], cell[2]), max(box[3], cell[3]))
    rerouted = [name for name, routing in final_nets.items() if start_nets.get(name) != routing and routing]
    if not groups:
        sys.exit("spares image: ERROR: the final layout holds no spare group")

    # Draw the cells, the rerouted wires, and each group as a marker with its number
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_cells")
    layers = [layout.layer(index + 1, 0) for index in range(len(LAYERS))]
    text_layer = layout.layer(len(LAYERS) + 1, 0)
    for name, (master, x, y, orientation) in final_cells.items():
        if master.startswith(FILLER_PREFIXES) or SPARE.match(name):
            continue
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
    marker = 0.006 * (die[2] - die[0])
    for number, (x1, y1, x2, y2) in groups.items():
        x = (x1 + x2) / 2
        y = (y1 + y2) / 2
        top.shapes(layers[3]).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))
        top.shapes(text_layer).insert(db.DText(number, db.DTrans(db.DVector(x + 1.5 * marker, y))))

    # Place the legend right of the die
    picture_height = int(round(args.width * 0.72))
    margin = 0.03 * (die[3] - die[1])
    pixel = (die[3] - die[1] + 2 * margin) / picture_height
    row = 30.0 * pixel
    left = die[2] + 20.0 * pixel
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
    print(f"spares image: {len(groups)} groups, {len(rerouted)} nets new or with other wires than release 1.2's")
    print(f"spares image: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
