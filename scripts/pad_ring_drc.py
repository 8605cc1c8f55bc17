#!/usr/bin/env python3
# Pad ring DRC

import argparse
import collections
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
RING_CELL = "pad_ring_cut"
EDGE_SEAL = (39, 0)
PAD_PREFIXES = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")


def log(message):
    sys.stdout.write(f"pad ring drc: {message}\n")
    sys.stdout.flush()


def fail(message):
    log(f"ERROR: {message}")
    sys.exit(1)


# Cut one side of the ring, from the die edge to the given depth and across both corners, with the whole seal ring.
# Pads, corners and fillers go in whole as instances of the kit's cells, and every other shape that touches the cut
# goes in whole and flat, so the cut's edge makes no sliver of its own.
def cut_side(gds, side, depth, output):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.bbox()
    inset = int(round(depth / layout.dbu))
    if 2 * inset >= min(die.width(), die.height()):
        fail(f"a depth of {depth} um leaves no inside in a die of {die.width() * layout.dbu} um")
    box = {"north": db.Box(die.left, die.top - inset, die.right, die.top),
           "south": db.Box(die.left, die.bottom, die.right, die.bottom + inset),
           "west": db.Box(die.left, die.bottom, die.left + inset, die.top),
           "east": db.Box(die.right - inset, die.bottom, die.right, die.top)}[side]
    name = f"{RING_CELL}_{side}"
    cut = layout.create_cell(name)

    # Take the ring's cells whole
    pads = []
    ring_cells = set()
    for instance in top.each_inst():
        if instance.cell.name.startswith(PAD_PREFIXES):
            ring_cells.add(instance.cell_index)
            if instance.bbox().overlaps(box):
                cut.insert(instance.cell_inst)
                pads.append((instance.cell.name, instance.dbbox()))

    # Find the seal ring's inside, since every cut takes the whole seal ring: a ring cut open breaks its own rules
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal_layer is None:
        fail("the GDS has no seal ring")
    inside = db.Region(top.begin_shapes_rec(seal_layer)).merged().holes()
    if inside.is_empty():
        fail("the seal ring encloses nothing")
    frame = db.Region(die) - inside

    # Copy the rest that touches the cut or the seal ring
    shapes = 0
    for layer in layout.layer_indexes():
        taken = set()
        target = cut.shapes(layer)
        for area in [box, frame]:
            iterator = db.RecursiveShapeIterator(layout, top, layer, area, True)
            iterator.unselect_cells(list(ring_cells))
            while not iterator.at_end():
                key = (iterator.shape().to_s(), str(iterator.trans()))
                if key not in taken:
                    taken.add(key)
                    target.insert(iterator.shape(), iterator.trans())
                    shapes += 1
                iterator.next()

    options = db.SaveLayoutOptions()
    options.select_cell(cut.cell_index())
    layout.write(output, options)
    return name, die.to_dtype(layout.dbu), pads, shapes


# Name the ring's cells under a marker, west to east or south to north. Each kit cell's drawing overhangs its
# neighbour by 0.62 um, which is taken off its box.
def cells_at(pads, box):
    near = box.enlarged(0.3, 0.3)
    names = [(pad_box.center().x + pad_box.center().y, name.replace("sg13g2_", "")) for name, pad_box in pads
             if pad_box.enlarged(-0.62, -0.62).overlaps(near)]
    return "|".join(name for _, name in sorted(names)) or "no pad"


SIDES = ("north", "east", "south", "west")


# Give the places of a marker database's cell in the cut, since a hierarchical run reports a marker inside the
# cell where it was found, once for every instance that sees the same surroundings
def to_cut(report, cell_id, cut_name):
    cell = report.cell_by_id(cell_id)
    if cell.name() == cut_name:
        return [db.DCplxTrans()]
    places = []
    for reference in cell.each_reference():
        for upper in to_cut(report, reference.parent_cell_id, cut_name):
            places.append(upper * reference.trans)
    return places


# Run both decks on one side's cut through the kit's runner, and read back every marker
def check_side(args, runner, side):
    folder = os.path.join(args.run_dir, side)
    os.makedirs(folder)
    cut = os.path.join(folder, f"{RING_CELL}_{side}.gds")
    start = time.time()
    name, die, pads, shapes = cut_side(args.gds, side, args.depth, cut)
    counts = collections.Counter(master.replace("sg13g2_", "") for master, _ in pads)
    log(f"{side}: cut {args.depth:.1f} um deep, {len(pads)} ring cells "
        f"({', '.join(f'{n} {master}' for master, n in sorted(counts.items()))}) and {shapes} other shapes, "
        f"in {time.time() - start:.0f} s")
    if not pads:
        fail(f"{side}: the cut holds no pad")

    # Leave density out, since its windows need the whole die, where the sign-off command checks it
    command = [sys.executable, runner, f"--path={cut}", f"--topcell={name}", f"--run_dir={folder}/decks",
               f"--mp={args.jobs}", "--run_mode=deep", "--no_density"]
    start = time.time()
    with open(os.path.join(folder, "run_drc.log"), "w") as output:
        result = subprocess.run(command, cwd=KIT_DRC, stdout=output, stderr=subprocess.STDOUT)
    text = open(os.path.join(folder, "run_drc.log")).read()
    log(f"{side}: the kit's runner ended with {result.returncode} after {time.time() - start:.0f} s")

    # Hold the run to having finished both decks
    problems = []
    if "Number of DRC errors for maximum rule set" not in text:
        problems.append("the maximal deck did not report a total")
    if "Total DRC Run time" not in text:
        problems.append("the kit's runner did not finish")
    if re.search(r"Traceback|generated an exception", text):
        problems.append("the kit's runner reported an exception")
    databases = glob.glob(os.path.join(folder, "decks", "*.lyrdb"))
    if not databases:
        problems.append("the decks wrote no marker database")
    if problems:
        return side, command, problems, pads, []

    markers = []
    for path in databases:
        report = rdb.ReportDatabase("")
        report.load(path)
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            cell = report.cell_by_id(item.cell_id()).name()
            places = to_cut(report, item.cell_id(), name)
            for value in item.each_value():
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", str(value))]
                if len(numbers) < 2:
                    problems.append(f"a marker of {rule} has no place: {value}")
                    continue
                xs, ys = numbers[0::2], numbers[1::2]
                box = db.DBox(min(xs), min(ys), max(xs), max(ys))
                for place in places:
                    markers.append((rule, cell, box.transformed(place), box))
                if not places:
                    markers.append((rule, cell, None, box))
    if result.returncode != 0 and not markers:
        problems.append(f"the kit's runner failed with {result.returncode} and no marker")
    return side, command, problems, pads, markers


def main():
    parser = argparse.ArgumentParser(description="run the kit's main and maximal DRC decks on the pad ring cut out "
                                                 "of the chip's GDS")
    parser.add_argument("gds")
    parser.add_argument("--depth", type=float, required=True, help="um from the die edge to the cut's inner line")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="processes of the kit's runner for each side")
    parser.add_argument("--report", help="CSV of every marker")
    args = parser.parse_args()
    args.gds = os.path.abspath(args.gds)
    args.run_dir = os.path.abspath(args.run_dir)

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    runner = os.path.join(KIT_DRC, "run_drc.py")
    for path in [runner, os.path.join(KIT_DRC, "ihp-sg13g2.drc"), os.path.join(KIT_DRC, "rule_decks/sg13g2_maximal.drc")]:
        if not os.path.isfile(path):
            fail(f"the kit's {path} is missing")
    shutil.rmtree(args.run_dir, ignore_errors=True)
    os.makedirs(args.run_dir)

    # Check the four sides side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(SIDES)) as pool:
        results = list(pool.map(lambda side: check_side(args, runner, side), SIDES))
    log(f"the kit's runner, as run on each side: {' '.join(results[0][1])}")

    # Name the cells at each marker, once where two sides' cuts overlap at a corner
    problems = [f"{side}: {problem}" for side, _, side_problems, _, _ in results for problem in side_problems]
    pads = {(master, (box.left, box.bottom)): (master, box) for _, _, _, side_pads, _ in results
            for master, box in side_pads}
    ring = list(pads.values())
    seen = set()
    markers = []
    # A marker that a hierarchical run reports inside a kit's cell away from any joint is the cell's own, and is
    # counted once for the cell, wherever it stands
    def key_of(box):
        return round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)

    for side, _, _, _, side_markers in results:
        for rule, cell, box, local in side_markers:
            own = cell.startswith(RING_CELL)
            if box is None:
                key, where, box = (rule, cell) + key_of(local), f"inside {cell}, at no known place", local
            elif own or "|" in cells_at(ring, box):
                key, where = (rule,) + key_of(box), cells_at(ring, box) + ("" if own else f", inside {cell}")
            else:
                key, where = (rule, cell) + key_of(local), f"{cells_at(ring, box)}, inside {cell}"
            if key in seen:
                continue
            seen.add(key)
            markers.append((rule, box, cell, where))

    by_rule = collections.defaultdict(list)
    for marker in markers:
        by_rule[marker[0]].append(marker)
    if args.report:
        with open(args.report, "w") as report:
            report.write("rule,x_um,y_um,cell,cells\n")
            for rule, box, cell, where in sorted(markers, key=lambda m: (m[0], m[1].center().x, m[1].center().y)):
                report.write(f"{rule},{box.center().x:.3f},{box.center().y:.3f},{cell},{where}\n")
    for rule, items in sorted(by_rule.items()):
        places = collections.Counter(where for _, _, _, where in items)
        log(f"{rule}: {len(items)} markers")
        for where, number in places.most_common():
            example = next(box for _, box, _, place in items if place == where).center()
            log(f"    {number:5d} at {where}, such as ({example.x:.3f}, {example.y:.3f})")

    if problems:
        for problem in problems:
            log(f"ERROR: {problem}")
        fail("the decks did not finish on every side")
    if markers:
        fail(f"{len(markers)} markers of {len(by_rule)} rules in the pad ring")
    log(f"both decks passed on the pad ring, {len(ring)} ring cells, no marker")


if __name__ == "__main__":
    main()
