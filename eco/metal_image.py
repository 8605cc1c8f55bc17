#!/usr/bin/env python3
# Layout picture of the metal revision (writes doc/images/metal_revision.png)

import argparse
import fnmatch
import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

from eco_image import FILLER_PREFIXES, PAD_PREFIXES, ROTATED, read_def, read_sizes, segments
from spares_image import SPARE

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from check_floorplan import Unreadable  # noqa: E402
from spare_list import read_edit  # noqa: E402

LAYERS = [
    ("release 1.4 cells", 0xd8d8d8),
    ("pads and SRAMs", 0x909090),
    ("TAP cells", 0xf0a040),
    ("spare cells", 0xf2b8b8),
    ("wires of the changed nets", 0x1f77b4),
    ("used spares", 0xd62728),
]
CELLS, MACROS, TAP, SPARES, WIRES, USED = range(len(LAYERS))
TAP_CELLS = "u_core.u_tap.*"


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="Draw a metal revision's used spares and changed wires, whole and "
                                                 "in detail.")
    parser.add_argument("start_def", help="the revision's start, release 1.3's routed DEF")
    parser.add_argument("final_def", help="the revision's routed DEF")
    parser.add_argument("--edit", required=True, help="the revision's edit, one pin connection a row")
    parser.add_argument("--detail-margin", type=float, default=30.0, help="room around the change in the detail (um)")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1080, help="picture width in pixels")
    parser.add_argument("--height", type=int, default=620, help="picture height in pixels")
    args = parser.parse_args()

    # Read the kit's cell sizes, both layouts and the edit
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
    lefs += [kit / f"sg13g2_sram/lef/{macro}.lef" for macro in os.environ["SRAM_MACROS"].split()]
    sizes = read_sizes(lefs)
    try:
        edit = read_edit(args.edit)
    except Unreadable as error:
        sys.exit(f"metal image: ERROR: {error}")
    print(f"metal image: reading {args.start_def} and {args.final_def}")
    _, _, _, start_nets = read_def(args.start_def)
    units, die, final_cells, final_nets = read_def(args.final_def)

    # Find the used spares, the other cells that the edit moved, and the nets whose wires differ
    by_plain = {plain(name): name for name in final_cells}
    missing = sorted({instance for instance, _, _ in edit if instance not in by_plain})
    if missing:
        sys.exit(f"metal image: ERROR: the layout lacks {', '.join(missing)}, which the edit names")
    used = sorted({by_plain[instance] for instance, _, _ in edit if SPARE.match(instance)})
    moved = sorted({by_plain[instance] for instance, _, _ in edit if not SPARE.match(instance)})
    changed = sorted(name for name, routing in final_nets.items() if start_nets.get(name) != routing and routing)
    if not used or not changed:
        sys.exit(f"metal image: ERROR: {len(used)} used spares and {len(changed)} changed nets found")
    wires = [segment for name in changed for segment in segments(final_nets[name], units)]

    # Frame the detail around the change: the wires, the used spares and the moved cells, squared
    xs = [x for x1, _, x2, _ in wires for x in (x1, x2)] + [final_cells[name][1] for name in used + moved]
    ys = [y for _, y1, _, y2 in wires for y in (y1, y2)] + [final_cells[name][2] for name in used + moved]
    side = max(max(xs) - min(xs), max(ys) - min(ys)) + 2 * args.detail_margin
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    window = db.DBox(middle[0] - side / 2, middle[1] - side / 2, middle[0] + side / 2, middle[1] + side / 2)

    # Lay out the picture: the die on the left, the detail on the right with the legend below it
    margin = 0.03 * (die[3] - die[1])
    pixel = (die[3] - die[1] + 2 * margin) / args.height
    left = die[2] + 40.0 * pixel
    detail_side = min(args.width * pixel - (left - die[0] + margin) - 20.0 * pixel, 0.62 * (die[3] - die[1]))
    detail = db.DBox(left, die[3] - detail_side, left + detail_side, die[3])
    scale = detail_side / side

    def to_detail(x, y):
        return detail.left + (x - window.left) * scale, detail.bottom + (y - window.bottom) * scale

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("metal_revision")
    layers = [layout.layer(index + 1, 0) for index in range(len(LAYERS))]
    text_layer = layout.layer(len(LAYERS) + 1, 0)
    frame_layer = layout.layer(len(LAYERS) + 2, 0)

    # Draw each cell on the die, and again in the detail where it lies inside the window
    tap = [name for name in final_cells if fnmatch.fnmatchcase(plain(name), TAP_CELLS)]
    if not tap:
        sys.exit(f"metal image: ERROR: no cell matches {TAP_CELLS}")
    colours = {name: TAP for name in tap}
    colours.update({name: SPARES for name in final_cells if SPARE.match(name)})
    colours.update({name: USED for name in used})
    for name, (master, x, y, orientation) in final_cells.items():
        if master.startswith(FILLER_PREFIXES):
            continue
        if master not in sizes:
            sys.exit(f"metal image: ERROR: no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ROTATED:
            width, height = height, width
        macro = master.startswith(PAD_PREFIXES) or master.startswith("RM_")
        layer = layers[MACROS if macro else colours.get(name, CELLS)]
        box = db.DBox(x, y, x + width, y + height)
        if name not in used:
            top.shapes(layer).insert(box)
        if box.overlaps(window):
            clipped = box & window
            top.shapes(layer).insert(db.DBox(*to_detail(clipped.left, clipped.bottom),
                                             *to_detail(clipped.right, clipped.top)))

    # Draw the changed wires thick enough to see on the die, and a few pixels wide in the detail
    half_die = 0.002 * (die[2] - die[0])
    half_detail = 1.2 * pixel
    for x1, y1, x2, y2 in wires:
        top.shapes(layers[WIRES]).insert(db.DBox(min(x1, x2) - half_die, min(y1, y2) - half_die,
                                                 max(x1, x2) + half_die, max(y1, y2) + half_die))
        wire = db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)) & window
        if not wire.empty():
            first = to_detail(wire.left, wire.bottom)
            second = to_detail(wire.right, wire.top)
            top.shapes(layers[WIRES]).insert(db.DBox(first[0] - half_detail, first[1] - half_detail,
                                                     second[0] + half_detail, second[1] + half_detail))

    # Mark the used spares on the die, and name them and the moved cells in the detail
    marker = 0.006 * (die[2] - die[0])
    for name in used:
        _, x, y, _ = final_cells[name]
        top.shapes(layers[USED]).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))
    for name in used:
        master, x, y, _ = final_cells[name]
        width, height = sizes[master]
        corner = to_detail(x, y)
        top.shapes(layers[USED]).insert(db.DBox(corner[0] - 3 * pixel, corner[1] - 3 * pixel,
                                                corner[0] + width * scale + 3 * pixel,
                                                corner[1] + height * scale + 3 * pixel))
    for name in used + moved:
        _, x, y, _ = final_cells[name]
        label = db.DText(plain(name).split(".")[-1].split("$")[0], db.DTrans(db.DVector(*to_detail(x, y - 2.0))))
        label.valign = db.DText.VAlignTop
        label.halign = db.DText.HAlignCenter
        top.shapes(text_layer).insert(label)

    # Frame the window on the die and the detail beside it
    for box in (window, detail):
        top.shapes(frame_layer).insert(box)
    caption = db.DText(f"detail, {side:.0f} um square", db.DTrans(db.DVector(window.right + 6 * pixel, window.top)))
    caption.valign = db.DText.VAlignTop
    top.shapes(text_layer).insert(caption)

    # Place the legend below the detail
    row = 26.0 * pixel
    for index, (label, _) in enumerate(LAYERS):
        bottom = detail.bottom - 15.0 * pixel - (index + 1) * row
        top.shapes(layers[index]).insert(db.DBox(left, bottom, left + 0.5 * row, bottom + 0.5 * row))
        label_text = db.DText(label, db.DTrans(db.DVector(left + 0.8 * row, bottom + 0.25 * row)))
        label_text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(label_text)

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
    for source, dither, width in ((f"{len(LAYERS) + 1}/0", 0, 0), (f"{len(LAYERS) + 2}/0", 1, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = db.DBox(die[0] - margin, die[1] - margin, die[0] - margin + args.width * pixel, die[3] + margin)
    view.save_image_with_options(args.output, args.width, args.height, 0, 0, 0, target, False)
    print(f"metal image: used spares {', '.join(used)}, changed nets {', '.join(changed)}, {len(tap)} TAP cells")
    print(f"metal image: detail of {side:.0f} um square at ({middle[0]:.0f}, {middle[1]:.0f}) um, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
