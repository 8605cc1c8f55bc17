#!/usr/bin/env python3
# Pad plan

import json
import sys

# Name each side's pads in row order: north and south run west to east, east and west run south to north.
# Supply pads go by kind, so any pad of that kind fills the slot.
NORTH = ["link_data[0]", "link_data[1]", "link_data[2]", "link_data[3]", "link_data[4]", "link_data[5]",
         "IOVDD",
         "link_data[6]", "link_data[7]", "link_data[8]", "link_data[9]", "link_data[10]",
         "VDD", "VSS",
         "link_data[11]", "link_data[12]", "link_data[13]", "link_data[14]", "link_data[15]",
         "link_data[16]", "link_data[17]", "link_data[18]", "link_data[19]",
         "link_clk"]
EAST = ["link_data[39]", "link_data[38]", "link_data[37]", "link_data[36]", "link_data[35]", "link_data[34]",
        "IOVSS",
        "link_data[33]", "link_data[32]", "link_data[31]", "link_data[30]", "link_data[29]",
        "VDD", "VSS",
        "link_data[28]", "link_data[27]", "link_data[26]", "link_data[25]", "link_data[24]",
        "link_data[23]", "link_data[22]", "link_data[21]", "link_data[20]",
        "link_ctl"]
SOUTH = ["IOVSS", "out_data[0]", "out_data[1]", "IOVDD", "out_data[2]", "out_data[3]", "IOVSS",
         "VDD", "VSS", "out_valid", "IOVDD",
         "out_clk",
         "IOVSS", "out_start", "VDD", "VSS", "out_data[4]", "IOVDD", "out_data[5]", "out_data[6]",
         "IOVSS", "out_data[7]", "IOVDD", "IOVSS"]
WEST = ["clk", "rx_active", "rst_n", "trigger", "VDD", "VSS", "test_mode", "scan_en", "IOVDD", "IOVSS",
        "mux_sel[0]", "mux_sel[1]", "mux_sel[2]", "IOVDD", "mux_sel[3]", "mux_sel[4]", "mux_sel[5]", "IOVSS",
        "tck", "tms", "tdi", "trst_n", "tdo", "IOVDD"]

SUPPLY_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss",
                  "IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
SIGNAL_MASTERS = ("sg13g2_IOPadIn", "sg13g2_IOPadOut16mA", "sg13g2_IOPadOut30mA")
ROWS = [("IO_NORTH", NORTH), ("IO_EAST", EAST), ("IO_SOUTH", SOUTH), ("IO_WEST", WEST)]
PAD_WIDTH = 80.0

# Pairs of pads, in row order, whose joint breaks the kit's rules where they abut: contacts of the I/O supply pad's
# clamp closer than 0.18 um to the next pad's (Cnt.b), and TopVia2 of two core or I/O supply pads closer than their
# spacing (TV2.b). Each gets the narrowest I/O filler between the two, which mends both. make check-pad-pairs finds
# these pairs with the kit's decks and fails where this table differs.
SPACER_MASTER = "sg13g2_Filler200"
SPACER_WIDTH = 1.0
SPACED_JOINTS = {
    ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIn"),
    ("sg13g2_IOPadIOVdd", "sg13g2_IOPadVdd"),
    ("sg13g2_IOPadIOVdd", "sg13g2_IOPadVss"),
    ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVdd"),
    ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"),
    ("sg13g2_IOPadVdd", "sg13g2_IOPadVdd"),
    ("sg13g2_IOPadVdd", "sg13g2_IOPadIOVdd"),
}


def main(inventory_path, plan_path, rows_path, row_start):
    pads = json.load(open(inventory_path))["pads"]
    print(f"pad plan: {len(pads)} pads in the netlist")
    masters = {pad["name"]: pad["master"] for pad in pads}

    # Index signal pads by port and supply pads by kind
    by_port = {pad["port"]: pad["name"] for pad in pads if pad["port"]}
    by_master = {}
    for pad in pads:
        if not pad["port"]:
            by_master.setdefault(pad["master"], []).append(pad["name"])
    for names in by_master.values():
        names.sort(key=lambda name: (len(name), name))

    # Resolve each slot to a pad
    errors = []
    used = set()
    lines = []
    lengths = {}
    for row, slots in ROWS:
        names = []
        for slot in slots:
            if slot in SUPPLY_MASTERS:
                free = by_master.get(SUPPLY_MASTERS[slot], [])
                if not free:
                    errors.append(f"{row}: no {SUPPLY_MASTERS[slot]} is left for a {slot} slot")
                    continue
                name = free.pop(0)
            elif slot in by_port:
                name = by_port[slot]
            else:
                errors.append(f"{row}: no pad carries port {slot}")
                continue
            used.add(name)
            names.append(name)

        # Abut the pads from the row's start, with a spacer at each joint that needs one
        location = row_start
        spacers = 0
        for index, name in enumerate(names):
            lines.append(f"place_pad -row {row} -location {location:.3f} {name}")
            location += PAD_WIDTH
            if index + 1 < len(names) and (masters[name], masters[names[index + 1]]) in SPACED_JOINTS:
                location += SPACER_WIDTH
                spacers += 1
        lengths[row] = location - row_start
        print(f"pad plan: {row} holds {len(names)} pads and {spacers} spacers in {lengths[row]:.1f} um")

    # Stop on pads that the plan leaves out, and on pad cells whose joints the spacer table does not know
    for pad in pads:
        if pad["name"] not in used and pad["master"] not in ("sg13g2_Corner",) and not pad["master"].startswith("sg13g2_Filler"):
            errors.append(f"pad {pad['name']} ({pad['master']}) has no slot")
        if pad["name"] in used and pad["master"] not in SIGNAL_MASTERS + tuple(SUPPLY_MASTERS.values()):
            errors.append(f"pad {pad['name']} is a {pad['master']}, whose joints were not checked")
    if errors:
        for error in errors:
            print(f"pad plan: ERROR: {error}")
        sys.exit(1)

    # Write the placement commands and each row's length
    with open(plan_path, "w") as plan:
        plan.write("\n".join(lines) + "\n")
    with open(rows_path, "w") as rows:
        json.dump({"row_start": row_start, "lengths": lengths}, rows, indent=1)
    print(f"pad plan: wrote {plan_path} and {rows_path}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: pad_plan.py PADS.json PLAN.tcl ROWS.json ROW_START_UM")
    main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]))
