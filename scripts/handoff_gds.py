# Hand-off GDS read-back

import os
import sys

import klayout.db as db

path = os.environ["HANDOFF_GDS"]
expected_top = os.environ.get("HANDOFF_TOP", "paut_chip")


# Stop with a message
def fail(message):
    print(f"handoff check: FAIL gds: {message}")
    sys.exit(1)


if not os.path.isfile(path) or os.path.getsize(path) == 0:
    fail(f"{path} is missing or empty")

# Read the stream and find its single top cell
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path} does not read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [expected_top]:
    fail(f"{path} has top cells {tops}, not {expected_top} alone")

# Report the top cell's extent and content
top = layout.cell(expected_top)
box = top.dbbox()
if box.empty() or box.width() <= 0 or box.height() <= 0:
    fail(f"{expected_top} in {path} is empty")
print(f"handoff check: gds top cell {expected_top}, bounding box ({box.left:.3f}, {box.bottom:.3f}) to "
      f"({box.right:.3f}, {box.top:.3f}) um, {box.width():.3f} x {box.height():.3f} um, "
      f"{layout.cells()} cells, {layout.layers()} layers")
