# Bond pad and bridge of a signal pad

import ast
import os
import sys

import klayout.db as db
import pya

LIBRARY = "SG13_dev"


# Print an error and end with status 1; under KLayout's -r, sys.exit with a message ends with status 0 and prints nothing
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name) or os.environ.get(name.upper())
    if value is None:
        fail(f"bond pad: ERROR: no setting {name}")
    return value


# Take the bridge's metals and width from the GDS merge itself, so the two cannot drift apart
def merge_constants(path):
    constants = {}
    for node in ast.parse(open(path).read()).body:
        if isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name):
            name = node.targets[0].id
            if name in ("EXIT_METALS", "PAD_PIN_WIDTH"):
                constants[name] = ast.literal_eval(node.value)
    if set(constants) != {"EXIT_METALS", "PAD_PIN_WIDTH"}:
        fail(f"bond pad: ERROR: {path} sets no EXIT_METALS or PAD_PIN_WIDTH")
    return constants["EXIT_METALS"], constants["PAD_PIN_WIDTH"]


def main():
    bond_pad = float(setting("bond_pad"))
    bond_exit = float(setting("bond_exit"))
    output = setting("output")
    exit_metals, pin_width = merge_constants(setting("merge_script"))

    library = pya.Library.library_by_name(LIBRARY)
    if library is None:
        fail(f"bond pad: ERROR: the kit's cell library {LIBRARY} is not loaded")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bond_pad")

    # Draw the bond pad centered on the origin, with the kit's cell and the merge's parameters
    declaration = library.layout().pcell_declaration("bondpad")
    variant = layout.add_pcell_variant(library, declaration.id(), {"diameter": f"{bond_pad}u", "shape": "square"})
    top.insert(db.CellInstArray(variant, db.Trans())).flatten()

    # Draw the bridge from the bond pad's edge to where the pad pin starts
    bridge = db.DBox(-pin_width / 2, bond_pad / 2, pin_width / 2, bond_pad / 2 + bond_exit)
    for number in exit_metals:
        top.shapes(layout.layer(number, 0)).insert(bridge.to_itype(layout.dbu))

    # Name the node on the TopMetal2 text layer, which the extractor reads as a label
    top.shapes(layout.layer(134, 25)).insert(db.DText("PAD", db.DTrans(0, bond_pad / 2)).to_itype(layout.dbu))

    # Drop the library cells that the stamp left behind
    for index in list(layout.each_cell_top_down()):
        cell = layout.cell(index)
        if cell is not None and cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
            layout.delete_cell(index)

    layout.write(output)
    print(f"bond pad: wrote {output}, a {bond_pad:.1f} um bond pad and a {pin_width:.1f} x {bond_exit:.1f} um bridge "
          f"on GDS layers {', '.join(str(number) for number in exit_metals)}")


main()
