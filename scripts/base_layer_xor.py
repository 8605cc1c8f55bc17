#!/usr/bin/env python3
# Base-layer XOR of two releases

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers as the kit's layer map names them; every purpose of these may change in a metal-only revision
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
                "TopMetal1", "TopVia2", "TopMetal2"]


def say(message):
    print(f"base layer xor: {message}", flush=True)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


class Unreadable(Exception):
    pass


def read_layer_map(path):
    """Return {(layer, datatype): "Name.purpose"} from the kit's layer properties file."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)

    # Stop on a map that lacks a metal's drawing layer, since the metals would then be taken for base layers
    found = {name.split(".")[0] for name in names.values()}
    missing = [layer for layer in METAL_LAYERS if layer not in found]
    if missing:
        raise Unreadable(f"the layer map {path} names no {', '.join(missing)}")
    return names


def read_layout(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"{path} is missing or empty")
    started = time.time()
    say(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells, not one")
    say(f"read {path} in {time.time() - started:.0f} s, top cell {tops[0].name}, {layout.cells()} cells, "
        f"{layout.layers()} layers, dbu {layout.dbu:g} um")
    return layout


def layers_with_shapes(layout):
    keys = set()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def shapes_of(layout, key):
    return layout.top_cell().begin_shapes_rec(layout.layer(*key))


def xor_polygons(new, base, key, threads, tile):
    """XOR one layer of both top cells, flat, in tiles; return the merged difference."""
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(tile, tile)
    processor.dbu = new.dbu
    processor.input("new", shapes_of(new, key))
    processor.input("base", shapes_of(base, key))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, new ^ base)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def texts_of(layout, key):
    iterator = shapes_of(layout, key)
    iterator.shape_flags = db.Shapes.STexts
    return {(text.string, text.x, text.y) for text in db.Texts(iterator).each()}


def main():
    parser = argparse.ArgumentParser(description="fail where two GDS files differ below Metal1, and list the metal and "
                                                 "via masks that change")
    parser.add_argument("new", help="the new release's GDS")
    parser.add_argument("base", help="the base release's GDS")
    parser.add_argument("--layer-map", help="the kit's layer properties file (default: sg13g2.lyp in $PDK_ROOT)")
    parser.add_argument("--unnamed", nargs="*", default=[], metavar="LAYER/DATATYPE",
                        help="layers that the map does not name but are known, compared as base layers")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--report", help="write the results here as well")
    parser.add_argument("--xor-output", help="write the differences into this GDS, one layer each")
    arguments = parser.parse_args()
    lines = []

    def record(message):
        say(message)
        lines.append(message)

    code = compare(arguments, record)
    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            say(f"ERROR: cannot write {arguments.report}: {error}")
            return 2
    return code


def compare(arguments, record):
    started = time.time()

    # Read the map and both layouts
    try:
        layer_map = arguments.layer_map or os.path.join(os.environ.get("PDK_ROOT", ""),
                                                        "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        names = read_layer_map(layer_map)
        say(f"layer map {layer_map}, {len(names)} named layers")
        unnamed = set()
        for word in arguments.unnamed:
            match = re.match(r"^(\d+)/(\d+)$", word)
            if not match:
                raise Unreadable(f"--unnamed takes LAYER/DATATYPE, not {word}")
            unnamed.add((int(match.group(1)), int(match.group(2))))
        new = read_layout(arguments.new)
        base = read_layout(arguments.base)
    except Unreadable as error:
        record(f"ERROR: {error}")
        record("FAIL: the inputs cannot be compared")
        return 2
    if abs(new.dbu - base.dbu) > 1e-12:
        record(f"ERROR: the database units differ, {new.dbu:g} against {base.dbu:g} um")
        record("FAIL: the inputs cannot be compared")
        return 2
    if new.top_cell().name != base.top_cell().name:
        say(f"note: the top cells are named {new.top_cell().name} and {base.top_cell().name}")

    # Compare every layer that holds shapes in either file
    keys = sorted(layers_with_shapes(new) | layers_with_shapes(base))
    record(f"{arguments.new} against {arguments.base}, {len(keys)} layers with shapes, "
           f"{arguments.threads} threads, {arguments.tile:g} um tiles")
    failures = []
    changed = []
    xor_layout = None
    if arguments.xor_output:
        xor_layout = db.Layout()
        xor_layout.dbu = new.dbu
        xor_top = xor_layout.create_cell("xor")
    for number, key in enumerate(keys, 1):
        layer_started = time.time()
        name = names.get(key)
        if name is None:
            kind = "known, compared as base" if key in unnamed else "unnamed"
        else:
            kind = "metal or via" if name.split(".")[0] in METAL_LAYERS else "base"
        try:
            difference = xor_polygons(new, base, key, arguments.threads, arguments.tile)
        except RuntimeError as error:
            record(f"ERROR: the XOR of {key[0]}/{key[1]} stopped: {error}")
            record("FAIL: the inputs cannot be compared")
            return 2
        area = difference.area() * new.dbu * new.dbu
        shapes = difference.count()

        # Compare texts apart, by string and place, since a Region leaves them out
        new_texts = texts_of(new, key)
        base_texts = texts_of(base, key)
        texts = len(new_texts ^ base_texts)
        label = f"{key[0]}/{key[1]} {name or '(not in the layer map)'}"
        if shapes or texts:
            box = difference.bbox()
            where = (f", within ({box.left * new.dbu:.3f}, {box.bottom * new.dbu:.3f}) to "
                     f"({box.right * new.dbu:.3f}, {box.top * new.dbu:.3f}) um") if shapes else ""
            verdict = f"differs, {area:.3f} um2 in {shapes} shapes, {texts} texts{where}"
            if xor_layout is not None and shapes:
                xor_top.shapes(xor_layout.layer(*key)).insert(difference)
        else:
            verdict = f"equal, {len(new_texts)} texts"
        record(f"[{number}/{len(keys)}] {label}, {kind}: {verdict} ({time.time() - layer_started:.1f} s)")

        # Sort the layer into the masks that change, the base layers that differ and the layers that the map lacks
        if kind == "unnamed":
            failures.append(f"{label} is not named by the kit's layer map")
        elif (shapes or texts) and kind == "metal or via":
            changed.append((key, name, area, shapes, texts))
        elif shapes or texts:
            failures.append(f"{label} differs, {area:.3f} um2 in {shapes} shapes, {texts} texts")

    if xor_layout is not None:
        xor_layout.write(arguments.xor_output)
        say(f"differences written to {arguments.xor_output}")

    # List the masks that change
    record(f"the masks that change: {len(changed)}")
    if changed:
        record(f"  {'layer':<8} {'name':<20} {'XOR area um2':>14} {'shapes':>8} {'texts':>6}")
        for key, name, area, shapes, texts in changed:
            record(f"  {f'{key[0]}/{key[1]}':<8} {name:<20} {area:>14.3f} {shapes:>8} {texts:>6}")
    for failure in failures:
        record(f"FAIL: {failure}")
    elapsed = time.time() - started
    if failures:
        record(f"FAIL: {count(len(failures), 'layer')} below Metal1 or outside the layer map, "
               f"{count(len(changed), 'metal or via layer')} changing, in {elapsed:.0f} s")
    else:
        record(f"PASS: every base layer is equal, {count(len(changed), 'metal or via layer')} changing, "
               f"in {elapsed:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
