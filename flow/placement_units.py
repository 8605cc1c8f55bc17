#!/usr/bin/env python3
# Placement picture by unit (writes doc/images/placement_units.png)

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))

import gate_netlist  # noqa: E402
from power_ratio import attribute_units  # noqa: E402

# Picture units, with the RTL units that they hold and their colours
UNITS = [
    ("link receiver", 0x1f77b4, ["u_core.u_link_rx", "u_core.u_link_clock_mux"]),
    ("crossbar", 0xff7f0e, ["u_core.u_xbar"]),
    ("delay lanes", 0x2ca02c, ["u_core.u_delay"]),
    ("law memory", 0xd62728, ["u_core.u_law"]),
    ("line former", 0x9467bd, ["u_core.u_line"]),
    # The trackers' per-window hold of their registers sits in the core's own scope
    ("trackers", 0x8c564b, ["u_core.g_line[*].u_track", "u_core.u_track_hold_gate", "u_core"]),
    ("output path", 0xe377c2, ["u_core.u_packer", "u_core.u_obuf", "u_core.u_olink"]),
    ("control and test", 0x17becf, ["u_core.u_cfg", "u_core.u_shot", "u_core.u_tap", "u_core.u_mbist",
                                    "u_core.u_scan_out_mux", "u_core.u_reset_sync_core",
                                    "u_core.u_reset_sync_link"]),
    ("not attributed", 0xc8c8c8, []),
    ("pads", 0x909090, []),
]
ROTATED = {"W", "E", "FW", "FE"}
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_placement(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text,
                                                      re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, x, y, orientation = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))
    return die, components


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells coloured by unit.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("netlist", help="Verilog netlist of the same design")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    args = parser.parse_args()

    # Take the kit's views of the cells, the pads and the SRAMs
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    macros = os.environ["SRAM_MACROS"].split()
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
    lefs += [kit / f"sg13g2_sram/lef/{macro}.lef" for macro in macros]
    liberty = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
               kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    liberty += [kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in macros]

    # Read the placement and find each cell's unit. A cell without a hierarchical name, such as a buffer of
    # synthesis or layout, takes the unit of the nearest named cell that it feeds, as in the power check.
    print(f"units image: reading {args.def_file}")
    sizes = read_sizes(lefs)
    die, components = read_placement(args.def_file)
    print(f"units image: attributing the cells of {args.netlist}")
    cells = gate_netlist.read_liberty([str(path) for path in liberty])
    design = gate_netlist.Design(gate_netlist.read_verilog(args.netlist), cells)
    owners = attribute_units(design)
    groups = {unit: index for index, (_, _, members) in enumerate(UNITS) for unit in members}
    unattributed = len(UNITS) - 2
    pads = len(UNITS) - 1

    # Draw every cell as a box on its unit's layer, leaving fillers and decoupling cells out
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement_units")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    counts = [0] * len(UNITS)
    for name, master, x, y, orientation in components:
        if master not in sizes:
            sys.exit(f"units image: ERROR: no LEF size for {master}")
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ROTATED:
            cell_width, cell_height = cell_height, cell_width
        if master.startswith(PAD_PREFIXES):
            group = pads
        else:
            group = groups.get(owners.get(name, "(top)"), unattributed)
            if owners.get(name, "(top)") not in groups and owners.get(name, "(top)") != "(top)":
                sys.exit(f"units image: ERROR: unit {owners[name]} of {name} has no colour")
        top.shapes(layers[group]).insert(db.DBox(x, y, x + cell_width, y + cell_height))
        counts[group] += 1

    # Place the legend right of the die, sized in pixels of the picture
    picture_height = int(round(args.width * 0.72))
    margin = 0.03 * (die[3] - die[1])
    pixel = (die[3] - die[1] + 2 * margin) / picture_height
    row = 30.0 * pixel
    left = die[2] + 20.0 * pixel
    text_layer = layout.layer(len(UNITS) + 1, 0)
    for index, (label, _, _) in enumerate(UNITS):
        bottom = die[3] - (index + 1) * row
        top.shapes(layers[index]).insert(db.DBox(left, bottom, left + 0.5 * row, bottom + 0.5 * row))
        label_text = db.DText(label, db.DTrans(db.DVector(left + 0.8 * row, bottom + 0.25 * row)))
        label_text.valign = db.DText.VAlignCenter
        top.shapes(text_layer).insert(label_text)
    frame_layer = layout.layer(len(UNITS) + 2, 0)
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
    for index, (label, colour, _) in enumerate(UNITS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = colour
        node.frame_color = 0x404040 if label == "pads" else colour
        node.dither_pattern = 0
        node.name = label
        view.insert_layer(view.end_layers(), node)
    for source, colour, dither in ((f"{len(UNITS) + 1}/0", 0x000000, 0), (f"{len(UNITS) + 2}/0", 0x000000, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        node.marked = False
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    target = db.DBox(die[0] - margin, die[1] - margin, die[0] - margin + args.width * pixel, die[3] + margin)
    view.save_image_with_options(args.output, args.width, picture_height, 0, 0, 0, target, False)
    print("units image: " + ", ".join(f"{count} {label}" for (label, _, _), count in zip(UNITS, counts)))
    print(f"units image: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
