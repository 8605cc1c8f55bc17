#!/usr/bin/env python3
# Pad joints against the kit's rules

import argparse
import collections
import concurrent.futures
import glob
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))

import pad_plan  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
KIT_DRC = os.path.join(KIT, "libs.tech/klayout/tech/drc")
PADS_GDS = os.path.join(KIT, "libs.ref/sg13g2_io/gds/sg13g2_io.gds")
PAD_WIDTH = 80.0
PAIR_GAP = 100.0
ROW_PITCH = 300.0
JOINT_REACH = 1.0


def log(message):
    sys.stdout.write(f"pad pairs: {message}\n")
    sys.stdout.flush()


def fail(message):
    log(f"ERROR: {message}")
    sys.exit(1)


def short(name):
    return name.replace("sg13g2_IOPad", "").replace("sg13g2_", "")


# Draw the pad cells alone, or every ordered pair of them in rows, abutting and again with the spacer between. Each
# instance and each joint is noted by its place.
def draw(masters, name, pairs, output):
    layout = db.Layout()
    layout.read(PADS_GDS)
    strip = layout.create_cell(name)
    instances = []
    joints = []

    def put(master, x, y):
        transform = db.DTrans(x, y)
        strip.insert(db.DCellInstArray(layout.cell(master).cell_index(), transform))
        instances.append((master, transform))

    if not pairs:
        for index, master in enumerate(masters + [pad_plan.SPACER_MASTER]):
            put(master, index * (PAD_WIDTH + PAIR_GAP), 0.0)
    else:
        y = 0.0
        for spacer in (None, pad_plan.SPACER_MASTER):
            for left in masters:
                x = 0.0
                for right in masters:
                    put(left, x, y)
                    joint = x + PAD_WIDTH
                    width = 0.0
                    if spacer:
                        put(spacer, joint, y)
                        width = pad_plan.SPACER_WIDTH
                    put(right, joint + width, y)
                    joints.append((left, right, spacer, db.DBox(joint - JOINT_REACH, y, joint + width + JOINT_REACH,
                                                                y + 180.0)))
                    x += 2 * PAD_WIDTH + width + PAIR_GAP
                y += ROW_PITCH
    options = db.SaveLayoutOptions()
    options.select_cell(strip.cell_index())
    layout.write(output, options)
    return instances, joints


# Give the places of a marker database's cell in the strip, since a hierarchical run reports a marker inside the
# cell where it was found
def to_strip(report, cell_id, strip_name):
    cell = report.cell_by_id(cell_id)
    if cell.name() == strip_name:
        return [db.DCplxTrans()]
    places = []
    for reference in cell.each_reference():
        for upper in to_strip(report, reference.parent_cell_id, strip_name):
            places.append(upper * reference.trans)
    return places


# Run the kit's main and maximal decks on one strip, and give every marker in the strip's coordinates
def run_decks(folder, strip, name, jobs):
    runner = os.path.join(KIT_DRC, "run_drc.py")
    if not os.path.isfile(runner):
        fail(f"the kit's {runner} is missing")
    command = [sys.executable, runner, f"--path={strip}", f"--topcell={name}", f"--run_dir={folder}/decks",
               f"--mp={jobs}", "--run_mode=deep", "--no_density"]
    start = time.time()
    with open(os.path.join(folder, "run_drc.log"), "w") as output:
        result = subprocess.run(command, cwd=KIT_DRC, stdout=output, stderr=subprocess.STDOUT)
    text = open(os.path.join(folder, "run_drc.log")).read()
    log(f"{name}: the kit's runner ended with {result.returncode} after {time.time() - start:.0f} s")
    if "Number of DRC errors for maximum rule set" not in text or "Total DRC Run time" not in text:
        fail(f"{name}: the kit's runner did not finish both decks, see {folder}/run_drc.log")
    if re.search(r"Traceback|generated an exception", text):
        fail(f"{name}: the kit's runner reported an exception, see {folder}/run_drc.log")
    databases = glob.glob(os.path.join(folder, "decks", "*.lyrdb"))
    if not databases:
        fail(f"{name}: the decks wrote no marker database")

    markers = []
    for path in databases:
        report = rdb.ReportDatabase("")
        report.load(path)
        for item in report.each_item():
            rule = report.category_by_id(item.category_id()).name()
            places = to_strip(report, item.cell_id(), name)
            if not places:
                fail(f"{name}: a marker of {rule} lies in a cell that the report places nowhere")
            for value in item.each_value():
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", str(value))]
                if len(numbers) < 2:
                    fail(f"{name}: a marker of {rule} has no place: {value}")
                xs, ys = numbers[0::2], numbers[1::2]
                box = db.DBox(min(xs), min(ys), max(xs), max(ys))
                markers.extend((rule, box.transformed(place)) for place in places)
    if result.returncode != 0 and not markers:
        fail(f"{name}: the kit's runner failed with {result.returncode} and no marker")
    return " ".join(command), markers


# Name a marker by each instance that holds it and its place in that instance, for comparing with the lone cells
def own_places(instances, rule, box):
    places = []
    for master, transform in instances:
        local = box.transformed(transform.inverted())
        if -1.0 <= local.left and local.right <= PAD_WIDTH + 1.0 and 0.0 <= local.bottom and local.top <= 181.0:
            places.append((rule, master, round(local.left, 3), round(local.bottom, 3), round(local.right, 3),
                           round(local.top, 3)))
    return places


def main():
    parser = argparse.ArgumentParser(description="find the pairs of the chip's pad cells whose joint breaks the kit's "
                                                 "rules, and hold the pad plan's spaced joints to them")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--jobs", type=int, default=6, help="processes of the kit's runner for each strip")
    args = parser.parse_args()
    args.run_dir = os.path.abspath(args.run_dir)

    masters = sorted(set(pad_plan.SIGNAL_MASTERS) | set(pad_plan.SUPPLY_MASTERS.values()))
    shutil.rmtree(args.run_dir, ignore_errors=True)
    runs = {}
    for name, pairs in (("pad_cells", False), ("pad_pairs", True)):
        folder = os.path.join(args.run_dir, name)
        os.makedirs(folder)
        strip = os.path.join(folder, f"{name}.gds")
        runs[name] = (folder, strip) + draw(masters, name, pairs, strip)
    _, _, cells, _ = runs["pad_cells"]
    _, _, instances, joints = runs["pad_pairs"]
    log(f"{len(masters)} pad cells and {pad_plan.SPACER_MASTER} alone, and {len(joints)} joints, abutting and with "
        f"{pad_plan.SPACER_MASTER} between")

    # Run the decks on the lone cells and on the pairs side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        found = dict(zip(runs, pool.map(lambda name: run_decks(runs[name][0], runs[name][1], name, args.jobs), runs)))
    log(f"the kit's runner, as run on each strip: {found['pad_pairs'][0]}")

    # Take the lone cells' markers as their own, wherever a cell stands
    own = collections.Counter()
    for rule, box in found["pad_cells"][1]:
        places = own_places(cells, rule, box)
        if len(places) != 1:
            fail(f"a marker of {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) lies in {len(places)} lone "
                 f"cells")
        own[places[0]] += 1
    for (rule, master), number in sorted(collections.Counter((place[0], place[1]) for place in own).items()):
        log(f"{short(master)} alone: {number} markers of {rule}")

    # Name the joint of every other marker of the pairs
    broken = collections.defaultdict(collections.Counter)
    for rule, box in found["pad_pairs"][1]:
        if any(place in own for place in own_places(instances, rule, box)):
            continue
        owners = [(left, right, spacer) for left, right, spacer, area in joints if area.contains(box.center())]
        if len(owners) != 1:
            fail(f"a marker of {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) is no cell's own and lies on "
                 f"{len(owners)} joints")
        broken[owners[0]][rule] += 1
    for (left, right, spacer), rules in sorted(broken.items(), key=lambda entry: (entry[0][2] or "", entry[0][:2])):
        between = f" with {short(spacer)} between" if spacer else ""
        log(f"{short(left)}|{short(right)}{between}: {', '.join(f'{rule} {n}' for rule, n in sorted(rules.items()))}")

    # Hold the plan to the abutting pairs that break a rule, and to a spacer that mends every one
    abutting = {(left, right) for left, right, spacer in broken if spacer is None}
    spaced = {(left, right) for left, right, spacer in broken if spacer}
    problems = []
    for left, right in sorted(abutting - pad_plan.SPACED_JOINTS):
        problems.append(f"{short(left)}|{short(right)} breaks the kit's rules, and the plan abuts it")
    for left, right in sorted(pad_plan.SPACED_JOINTS - abutting):
        problems.append(f"{short(left)}|{short(right)} is spaced in the plan, and abuts clean")
    for left, right in sorted(spaced):
        problems.append(f"{short(left)}|{short(right)} still breaks the kit's rules with {pad_plan.SPACER_MASTER}")
    log(f"{len(abutting)} of {len(masters) ** 2} abutting pairs break a rule, the plan spaces "
        f"{len(pad_plan.SPACED_JOINTS)}, and {len(spaced)} break one with the spacer")
    if problems:
        for problem in problems:
            log(f"ERROR: {problem}")
        sys.exit(1)
    log("the plan spaces exactly the pairs that break the kit's rules, and the spacer mends each one")


if __name__ == "__main__":
    main()
