# GDS merge

import os
import sys

import klayout.db as db
import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
REFERENCE = os.path.join(KIT, "libs.ref")
LIBRARY = "SG13_dev"

# The metals of an I/O pad's pad pin, Metal3 to TopMetal2, and the pin's width along the pad's outer edge in um
EXIT_METALS = [30, 50, 67, 126, 134]
PAD_PIN_WIDTH = 70.0


# Print an error and end with status 1; under KLayout's -r, sys.exit with a message ends with status 0 and prints nothing
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name) or os.environ.get(name.upper())
    if value is None:
        fail(f"gds merge: ERROR: no setting {name}")
    return value


def main():
    def_path = setting("def_file")
    output = setting("output")
    macros = setting("sram_macros").split()
    bond_pad = float(setting("bond_pad"))
    seal_ring = float(setting("seal_ring"))
    bond_exit = float(setting("bond_exit"))

    # Read the routed layout with the kit's views, taking every cell's layout from the kit's GDS
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = [os.path.join(REFERENCE, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
                        os.path.join(REFERENCE, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
                        os.path.join(REFERENCE, "sg13g2_io/lef/sg13g2_io.lef")] + \
                       [os.path.join(REFERENCE, f"sg13g2_sram/lef/{macro}.lef") for macro in macros]
    config.macro_layout_files = [os.path.join(REFERENCE, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
                                 os.path.join(REFERENCE, "sg13g2_io/gds/sg13g2_io.gds")] + \
                                [os.path.join(REFERENCE, f"sg13g2_sram/gds/{macro}.gds") for macro in macros]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"gds merge: read {def_path}, top cell {top.name}")

    # Stop on a cell that came from its LEF abstract, which has no devices
    used = {}
    for instance in top.each_inst():
        used[instance.cell.name] = used.get(instance.cell.name, 0) + 1
    abstract = [name for name in used if layout.cell(name).is_ghost_cell() or layout.cell(name).bbox().empty()]
    if abstract:
        fail(f"gds merge: ERROR: {len(abstract)} cells have no layout, such as {abstract[:5]}")
    print(f"gds merge: {sum(used.values())} instances of {len(used)} cells")

    library = pya.Library.library_by_name(LIBRARY)
    if library is None:
        fail(f"gds merge: ERROR: the kit's cell library {LIBRARY} is not loaded")

    # Flatten a kit cell into the top cell at a place, so the top holds only the database's cells
    def stamp(pcell_name, parameters, transform):
        declaration = library.layout().pcell_declaration(pcell_name)
        variant = layout.add_pcell_variant(library, declaration.id(), parameters)
        instance = top.insert(db.CellInstArray(variant, transform))
        instance.flatten()
        return variant

    # Put a bond pad outside each signal and supply pad, centered on it, on the band between the pads and the seal ring.
    # It stands off the pad by the exit length that the kit recommends (Pad.fR), and a bridge of the pad pin's width
    # joins the two on every metal that the pad pin has.
    bond_pads = 0
    exit_layers = [layout.layer(number, 0) for number in EXIT_METALS]
    for instance in list(top.each_inst()):
        name = instance.cell.name
        if not name.startswith("sg13g2_IOPad"):
            continue
        box = instance.cell.dbbox()
        center = (box.left + box.right) / 2
        local = db.DPoint(center, box.bottom - bond_exit - bond_pad / 2)
        place = instance.dcplx_trans * local
        stamp("bondpad", {"diameter": f"{bond_pad}u", "shape": "square"},
              db.DCplxTrans(place.x, place.y).to_itrans(layout.dbu))
        bridge = instance.dcplx_trans * db.DBox(center - PAD_PIN_WIDTH / 2, box.bottom - bond_exit,
                                                center + PAD_PIN_WIDTH / 2, box.bottom)
        for layer in exit_layers:
            top.shapes(layer).insert(bridge.to_itype(layout.dbu))
        bond_pads += 1
    print(f"gds merge: {bond_pads} bond pads, {bond_exit:.1f} um off their pads")

    # Ring the die with the seal ring, whose outline takes the die edge
    die = top.dbbox()
    declaration = library.layout().pcell_declaration("sealring")
    parameters = declaration.params_as_hash(declaration.get_parameters())
    edge = float("".join(c for c in str(parameters["edgeBox"].default) if c in "0123456789."))
    width = die.width() - 2 * edge
    height = die.height() - 2 * edge
    stamp("sealring", {"w": f"{width}u", "l": f"{height}u"}, db.DCplxTrans(die.left, die.bottom).to_itrans(layout.dbu))
    print(f"gds merge: seal ring for a die of {die.width():.1f} x {die.height():.1f} um, {seal_ring:.1f} um band")

    # Drop the library cells that the stamps left behind
    for index in list(layout.each_cell_top_down()):
        cell = layout.cell(index)
        if cell is not None and cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(index)

    save = db.SaveLayoutOptions()
    save.write_context_info = False
    layout.write(output, save)
    print(f"gds merge: wrote {output}")


main()
