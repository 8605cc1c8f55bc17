#!/usr/bin/env python3
# Macro plan

import json
import math
import os
import re
import sys

# Find each SRAM's role by its instance name; brackets may come escaped from the netlist
ROLES = [
    ("D", re.compile(r"u_delay\.g_lane\\?\[(\d)\\?\]\.u_lane\.u_ram\.u_macro$")),
    ("L", re.compile(r"u_line\.g_sum\\?\[(\d)\\?\]\.u_ram\.u_macro$")),
    ("C0", re.compile(r"u_law\.u_element_ram\.u_macro$")),
    ("C1", re.compile(r"u_law\.u_line_ram\.u_macro$")),
    ("O0", re.compile(r"u_obuf\.u_ram\.u_macro$")),
]
EXPECTED = ["D0", "D1", "D2", "D3", "L0", "L1", "L2", "L3", "C0", "C1", "O0"]
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def setting(name):
    return float(os.environ[name])


def role_of(name):
    for prefix, pattern in ROLES:
        match = pattern.search(name)
        if match:
            return prefix + (match.group(1) if match.groups() else "")
    return None


def main(inventory_path, plan_path):
    inventory = json.load(open(inventory_path))
    core_x0, core_y0, core_x1, core_y1 = inventory["core"]
    width = core_x1 - core_x0
    height = core_y1 - core_y0
    print(f"macro plan: core {width:.2f} x {height:.2f} um, {len(inventory['macros'])} macros")

    # Sort the macros into their roles
    macros = {}
    for macro in inventory["macros"]:
        role = role_of(macro["name"])
        if role is None or role in macros:
            sys.exit(f"macro plan: ERROR: macro {macro['name']} has no role or shares one")
        macros[role] = macro
    missing = [role for role in EXPECTED if role not in macros]
    if missing:
        sys.exit(f"macro plan: ERROR: no macro found for {', '.join(missing)}")

    halo = setting("MACRO_HALO")
    spacing = setting("MACRO_SPACING")
    band = setting("EDGE_BAND")
    delay_channel = setting("DELAY_CHANNEL")
    column_gap = setting("DELAY_COLUMN_GAP")
    law_channel = setting("LAW_CHANNEL")
    line_channel = setting("LINE_CHANNEL")

    def size(role):
        return macros[role]["width"], macros[role]["height"]

    delay_width, delay_height = size("D0")
    law_width, law_height = size("C0")
    line_width, line_height = size("L0")
    buffer_width, buffer_height = size("O0")
    places = {}

    # Snap along the way, away from the edge that each macro hangs from, so no gap falls under its setting
    def right(x):
        return math.ceil(x / SITE_WIDTH - 1e-9) * SITE_WIDTH

    def down(y):
        return math.floor(y / ROW_HEIGHT + 1e-9) * ROW_HEIGHT

    def up(y):
        return math.ceil(y / ROW_HEIGHT - 1e-9) * ROW_HEIGHT

    # Stack the delay SRAMs under the north band: D0 and D1 face down into channel A, D2 and D3 face up into it
    west = right(halo)
    east_column = right(west + delay_width + column_gap)
    delay_top = down(height - band - delay_height)
    delay_bottom = down(delay_top - delay_channel - delay_height)
    places["D0"] = (west, delay_top, "R0")
    places["D1"] = (east_column, delay_top, "R0")
    places["D2"] = (west, delay_bottom, "MX")
    places["D3"] = (east_column, delay_bottom, "MX")

    # Hang C0 below D2, facing up into the channel that leads to the column gap
    law_y = down(delay_bottom - law_channel - law_height)
    places["C0"] = (west, law_y, "MX")

    # Put C1 at the west end of channel B, in line with L0 and L1, all facing down into it
    line_top_y = down(law_y - spacing - law_height)
    places["C1"] = (west, line_top_y, "R0")
    line_west = right(west + law_width + spacing)
    line_east = right(line_west + line_width + spacing)
    places["L0"] = (line_west, line_top_y, "R0")
    places["L1"] = (line_east, line_top_y, "R0")

    # Face L2 and L3 up into channel B
    line_bottom_y = down(line_top_y - line_channel - line_height)
    places["L2"] = (line_west, line_bottom_y, "MX")
    places["L3"] = (line_east, line_bottom_y, "MX")

    # Center O0 on the south edge, facing up into the trackers and the output logic, which flank it near the pads
    places["O0"] = (right(width / 2 - buffer_width / 2), up(halo), "MX")
    snapped = places

    # Stop where the plan leaves the core or crowds the crossbar corner and the south logic
    errors = []
    for role, (x, y, orient) in snapped.items():
        macro_width, macro_height = size(role)
        if x < halo - 1e-6 or y < halo - 1e-6 or x + macro_width > width - halo or y + macro_height > height - band + 1e-6:
            errors.append(f"{role} at ({x:.2f}, {y:.2f}) leaves the core")
    crossbar_width = width - band - (snapped["D1"][0] + delay_width)
    if crossbar_width < 2 * spacing:
        errors.append(f"only {crossbar_width:.0f} um remain east of the delay block for the crossbar")
    south_gap = snapped["L2"][1] - (snapped["O0"][1] + buffer_height)
    if south_gap < 2 * spacing:
        errors.append(f"only {south_gap:.0f} um remain between the line SRAMs and the output buffer")
    if errors:
        for error in errors:
            print(f"macro plan: ERROR: {error}")
        sys.exit(1)
    print(f"macro plan: {crossbar_width:.0f} um east of the delay block, {south_gap:.0f} um above the output buffer")

    # Write the placement commands in core-absolute microns
    with open(plan_path, "w") as plan:
        for role in EXPECTED:
            x, y, orient = snapped[role]
            name = macros[role]["name"]
            plan.write(f"place_macro -macro_name {{{name}}} -location {{{core_x0 + x:.3f} {core_y0 + y:.3f}}} "
                       f"-orientation {orient} -exact\n")
            print(f"macro plan: {role} {orient} at ({x:.2f}, {y:.2f}) {name}")
    print(f"macro plan: wrote {plan_path}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: macro_plan.py MACROS.json PLAN.tcl")
    main(sys.argv[1], sys.argv[2])
