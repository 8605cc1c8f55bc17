# Density fill

import os
import subprocess
import sys
import time

import klayout.db as db

# Layers as the kit numbers them: (layer, datatype)
ACTIV, ACTIV_FILL, ACTIV_NOFILL = (1, 0), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILL, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NSD_BLOCK, PSD, SALBLOCK = (6, 0), (7, 21), (14, 0), (28, 0)
TRANS, NWELL, PWELL_BLOCK, EDGE_SEAL = (26, 0), (31, 0), (46, 21), (39, 0)
NO_METAL_FILL = (160, 0)
FILL_DATATYPE = 22

# Fill shapes and their pitch, in um, from the kit's fill rules (AFil, GFil)
ACTIV_SIZE, ACTIV_PITCH = (3.4, 3.4), (5.0, 5.0)
GATPOLY_SIZE, GATPOLY_PITCH = (5.0, 1.4), (10.0, 2.5)

# Metal fill: spacing to the layer's own shapes, square sizes and the gap between squares, in um. A large square goes
# where it fits and a 1 um square in what is left. The gap is 1.0 um against the kit's default of 1.5 to 2.0, because
# the 800 um windows over the SRAM columns stayed under the 25% floor at the default.
METALS = {8: (0.42, [3.0, 1.0], 1.0), 10: (0.42, [3.0, 1.0], 1.0), 30: (0.42, [3.0, 1.0], 1.0),
          50: (0.42, [3.0, 1.0], 1.0), 67: (0.42, [3.0, 1.0], 1.0)}

# Top metal fill: rectangles, their gap and the spacing to the layer's own shapes, as in the kit's top-metal fill
TOP_METALS = [126, 134]
TOP_FILL_SIZE, TOP_FILL_GAP, TOP_SPACING = (5.0, 10.0), 3.05, 3.0

PARTS = ["front"] + [str(number) for number in list(METALS) + TOP_METALS]


# Print an error and end with status 1; under KLayout's -r, sys.exit with a message ends with status 0 and prints nothing
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name) or os.environ.get(name.upper()) or default
    if value is None:
        fail(f"gds fill: ERROR: no setting {name}")
    return value


class Fill:
    def __init__(self, source):
        self.layout = db.Layout()
        self.layout.read(source)
        self.top = self.layout.top_cell()
        self.dbu = self.layout.dbu

        # Fill only inside the seal ring
        seal = self.region(EDGE_SEAL)
        seal.merge()
        self.inside = seal.holes()
        if self.inside.is_empty():
            fail("gds fill: ERROR: no seal ring to fill inside")
        self.area = self.inside.bbox()
        self.holder = self.layout.create_cell("fill_holder")

    def region(self, key, top_only=False):
        layer = self.layout.layer(*key)
        if top_only:
            return db.Region(self.top.shapes(layer))
        return db.Region(self.top.begin_shapes_rec(layer))

    def grow(self, region, distance):
        step = int(round(distance / self.dbu))
        return region.sized(step, step, 2)

    def band(self, region, distance):
        region = region.merged()
        return self.grow(region, distance) - self.grow(region, -distance)

    # Place a fill shape on a grid over a region; the footprint is the pitch, so neighbours keep the fill spacing
    def place(self, region, key, size, pitch, name):
        cell = self.layout.create_cell(name)
        width, height = (int(round(value / self.dbu)) for value in size)
        step_x, step_y = (int(round(value / self.dbu)) for value in pitch)
        margin_x = (step_x - width) // 2
        margin_y = (step_y - height) // 2
        cell.shapes(self.layout.layer(*key)).insert(db.Box(margin_x, margin_y, margin_x + width, margin_y + height))
        left = db.Region()
        self.holder.fill_region(region, cell.cell_index(), db.Box(0, 0, step_x, step_y),
                                db.Point(self.area.left, self.area.bottom), left, db.Vector(0, 0), None)
        return left

    # Fill active and poly outside every cell, SRAM and pad, whose own layout sets their density; each outline grows
    # by the widest fill spacing, and the top cell's own shapes, the seal ring and bond pads, keep the rule distances
    def front(self):
        outlines = db.Region()
        for instance in self.top.each_inst():
            if not instance.cell.name.startswith("VIA"):
                outlines.insert(instance.bbox())
        outlines.merge()
        activ = self.region(ACTIV, True)
        poly = self.region(GATPOLY, True)
        cont = self.region(CONT, True)
        trans = self.region(TRANS, True)
        nwell = self.region(NWELL, True)
        keep_activ = self.grow(poly + cont, 1.1) + self.grow(activ, 0.42) + self.grow(trans, 1.0) \
            + self.band(nwell, 1.0) + self.band(self.region(PWELL_BLOCK, True), 1.5) + self.region(ACTIV_NOFILL, True)
        keep_poly = self.grow(activ + poly + cont + self.region(PSD, True) + self.region(NSD_BLOCK, True)
                              + self.region(SALBLOCK, True), 1.1) \
            + self.grow(trans, 1.1) + self.band(nwell, 1.1) + self.region(GATPOLY_NOFILL, True)
        free = self.inside - self.grow(outlines, 1.5) - keep_activ - keep_poly

        # Active and poly take their own grids over the same free area, as the kit's fill does
        self.place(free, ACTIV_FILL, ACTIV_SIZE, ACTIV_PITCH, "activ_fill")
        self.place(free, GATPOLY_FILL, GATPOLY_SIZE, GATPOLY_PITCH, "gatpoly_fill")

    # Fill a metal away from its own shapes, the devices and marked areas (MnFil, TMnFil)
    def metal(self, number):
        marked = self.region((number, 23)) + self.region((number, 24)) + self.region(NO_METAL_FILL)
        metal = self.region((number, 0))
        trans = self.region(TRANS)
        if number in METALS:
            spacing, sizes, gap = METALS[number]
            free = self.inside - self.grow(metal, spacing) - self.grow(trans, 1.0) - marked
            for size in sizes:
                free = self.place(free, (number, FILL_DATATYPE), (size, size), (size + gap, size + gap),
                                  f"metal{number}_fill_{size:g}")
        else:
            free = self.inside - self.grow(metal, TOP_SPACING) - self.grow(trans, 4.9) - marked
            pitch = (TOP_FILL_SIZE[0] + TOP_FILL_GAP, TOP_FILL_SIZE[1] + TOP_FILL_GAP)
            self.place(free, (number, FILL_DATATYPE), TOP_FILL_SIZE, pitch, f"topmetal{number}_fill")

    # Write only the fill shapes, flat in a top cell of their own
    def write_part(self, output):
        self.holder.flatten(True)
        part = db.Layout()
        part.dbu = self.dbu
        cell = part.create_cell("fill")
        for index in self.layout.layer_indexes():
            shapes = self.holder.shapes(index)
            if shapes.size():
                cell.shapes(part.layer(self.layout.get_info(index))).insert(shapes)
        part.write(output)


def run_part(name, source, output):
    started = time.time()
    fill = Fill(source)
    if name == "front":
        fill.front()
    else:
        fill.metal(int(name))
    fill.write_part(output)
    print(f"gds fill: part {name} done in {time.time() - started:.0f} s", flush=True)


def main():
    source = setting("input_file")
    output = setting("output")
    part = setting("part", "")
    if part:
        run_part(part, source, output)
        return

    # Fill each layer group in a process of its own, since each reads the whole layout flat
    started = time.time()
    klayout = setting("klayout", "klayout")
    parts = {name: f"{output}.{name}.gds" for name in PARTS}
    jobs = {name: subprocess.Popen([klayout, "-zz", "-r", os.path.abspath(__file__), "-rd", f"input_file={source}",
                                    "-rd", f"output={path}", "-rd", f"part={name}"])
            for name, path in parts.items()}
    failed = [name for name, job in jobs.items() if job.wait() != 0]
    if failed:
        fail(f"gds fill: ERROR: the fill of {', '.join(failed)} failed")

    # Copy the fill into the design's top cell as plain shapes, since the top holds no cell beyond the database's
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    for name, path in parts.items():
        part = db.Layout()
        part.read(path)
        counts = []
        for index in part.layer_indexes():
            shapes = part.top_cell().shapes(index)
            info = part.get_info(index)
            top.shapes(layout.layer(info)).insert(shapes)
            counts.append(f"{shapes.size()} on {info.layer}/{info.datatype}")
        os.remove(path)
        print(f"gds fill: {name}: {', '.join(counts)}")
    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output, save)
    print(f"gds fill: wrote {output} in {time.time() - started:.0f} s")


main()
