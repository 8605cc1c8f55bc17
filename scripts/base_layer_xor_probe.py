#!/usr/bin/env python3
# Base-layer XOR probe

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))


def move_one_shape(source, output, key, step):
    """Copy a GDS with the lowest-left shape of one layer of the top cell moved right by step um; return the shape."""
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    shapes = [shape for shape in top.shapes(layout.layer(*key)).each() if not shape.is_text()]
    if not shapes:
        return None
    shape = min(shapes, key=lambda item: (item.bbox().bottom, item.bbox().left))
    before = shape.dbbox()
    shape.transform(db.Trans(db.Vector(int(round(step / layout.dbu)), 0)))
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output, save)
    return before


def main():
    parser = argparse.ArgumentParser(description="see the base-layer check fail on one front-fill shape moved",
                                     usage="%(prog)s GDS --work FOLDER [--layer L/D] [--step UM] [-- CHECK OPTIONS]")
    parser.add_argument("gds", help="the release's filled GDS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--layer", default="1/22", help="the front-fill layer whose shape moves, LAYER/DATATYPE")
    parser.add_argument("--step", type=float, default=0.01, help="the move in um")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    arguments = parser.parse_args(words[:split])
    check_options = words[split + 1:]
    match = re.match(r"^(\d+)/(\d+)$", arguments.layer)
    if not match:
        print(f"base layer probe: ERROR: --layer takes LAYER/DATATYPE, not {arguments.layer}")
        return 2
    key = (int(match.group(1)), int(match.group(2)))
    os.makedirs(arguments.work, exist_ok=True)

    # Move one fill shape in a copy
    moved = os.path.join(arguments.work, f"moved_{key[0]}_{key[1]}.gds")
    print(f"base layer probe: copying {arguments.gds} with one {arguments.layer} shape moved", flush=True)
    try:
        before = move_one_shape(arguments.gds, moved, key, arguments.step)
    except RuntimeError as error:
        print(f"base layer probe: ERROR: {error}")
        return 2
    if before is None:
        print(f"base layer probe: ERROR: the top cell of {arguments.gds} has no shape on {arguments.layer}")
        return 2
    print(f"base layer probe: moved the shape spanning ({before.left:.3f}, {before.bottom:.3f}) to ({before.right:.3f}, "
          f"{before.top:.3f}) um right by {arguments.step:g} um in {moved}", flush=True)

    # Run the check on the copy against the original
    command = [sys.executable, os.path.join(HERE, "base_layer_xor.py"), moved, arguments.gds] + check_options
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.rstrip())

    # Pass only where the check fails and names that layer alone
    named = set(re.findall(r"^base layer xor: FAIL: (\d+/\d+) ", result.stdout, re.M))
    caught = result.returncode == 1 and named == {arguments.layer}
    print(f"base layer probe: {'PASS' if caught else 'FAIL'}: one {arguments.layer} shape moved by {arguments.step:g} um "
          f"gives exit {result.returncode}, failing layers {sorted(named) or 'none'}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
