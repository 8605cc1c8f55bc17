#!/usr/bin/env python3
# Nets that the extraction leaves out

import argparse
import os
import re
import sys

MARK = "// Nets without extracted wires"

# Linear part of each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Mismatch(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def turn(box, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    return (min(c[0] for c in corners), min(c[1] for c in corners), max(c[0] for c in corners),
            max(c[1] for c in corners))


# Read each macro's size, and each pin's direction and rectangles by layer, in microns
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                macro = macros.setdefault(fields[1], {"size": None, "pins": {}})
                pin = None
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(fields[1], {"direction": None, "rects": {}})
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = fields[1]
            elif keyword == "LAYER" and pin is not None:
                layer = fields[1]
            elif keyword == "RECT" and pin is not None:
                pin["rects"].setdefault(layer, []).append(tuple(float(value) for value in fields[1:5]))
            elif keyword == "END" and len(fields) > 1:
                if pin is not None and fields[1] in macro["pins"]:
                    pin = None
                elif fields[1] != "PORT" and pin is None:
                    macro = None
    return macros


# Split a DEF section into its statements, each starting with "- NAME"
def statements(text, section):
    start = re.search(rf"^{section} \d+ ;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        sys.exit(f"add nets: ERROR: the DEF has no {section} section")
    body = text[start.end():end.start()]
    return [" ".join(part.split()) for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    # Ports: net, direction, and the shapes of each with their placement
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pins[name] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "direction": (re.search(r"\+ DIRECTION (\S+)", statement) or [None, None])[1],
            "use": (re.search(r"\+ USE (\S+)", statement) or [None, "SIGNAL"])[1],
            "shapes": shapes,
            "places": places,
        }

    components = {}
    for statement in statements(text, "COMPONENTS"):
        fields = statement.split()
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[fields[1]] = (fields[2], (int(place.group(1)), int(place.group(2))), place.group(3)) if place \
            else (fields[2], None, None)

    # Nets of both sections: their connections, and whether any wire or shape is drawn on them
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(text, section):
            name = statement.split()[1]
            head = statement.split(" + ")[0]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            wired = re.search(r"\+ (ROUTED|FIXED|COVER|SHIELD|NOSHIELD|RECT|POLYGON|VIA)\b", statement) is not None
            use = re.search(r"\+ USE (\S+)", statement)
            net = nets.setdefault(name, {"connections": [], "wired": False, "use": "SIGNAL"})
            net["connections"] += connections
            net["wired"] |= wired
            net["use"] = use.group(1) if use else net["use"]
    return units, pins, components, nets


# Place a macro pin's rectangles on one layer in the die, in DEF units
def placed_rects(component, macro, pin, layer, units):
    _, location, orientation = component
    width, height = (round(value * units) for value in macro["size"])
    cell = turn((0, 0, width, height), orientation)
    dx, dy = location[0] - cell[0], location[1] - cell[1]
    rects = []
    for rect in macro["pins"][pin]["rects"].get(layer, []):
        box = turn(tuple(round(value * units) for value in rect), orientation)
        rects.append((box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy))
    return rects


# Check that a port joins one pad pin by its shape alone, and return the pad's instance and macro
def port_pad(name, pin, nets, components, macros, units):
    net = nets.get(pin["net"])
    if net is None:
        raise Mismatch(f"port {name}: its net {pin['net']} is in neither net section")
    if net["wired"]:
        raise Mismatch(f"port {name}: net {pin['net']} has wires, which the extraction should have seen")
    others = [connection for connection in net["connections"] if connection != ("PIN", name)]
    if len(others) != 1 or len(net["connections"]) != 2:
        raise Mismatch(f"port {name}: net {pin['net']} joins {len(net['connections'])} pins, not the port and a pad")
    instance, pad_pin = others[0]
    component = components.get(instance)
    macro = macros.get(component[0]) if component else None
    if macro is None or component[1] is None or pad_pin not in macro["pins"]:
        raise Mismatch(f"port {name}: {instance} {pad_pin} has no placed cell or LEF pin")
    if len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
        raise Mismatch(f"port {name}: {len(pin['shapes'])} shapes, where one on the pad pin is expected")

    # The port's shape must be one of the pad pin's rectangles on the same layer
    layer, *corners = pin["shapes"][0]
    x, y, orientation = pin["places"][0]
    box = turn(tuple(int(value) for value in corners), orientation)
    shape = (box[0] + int(x), box[1] + int(y), box[2] + int(x), box[3] + int(y))
    if shape not in placed_rects(component, macro, pad_pin, layer, units):
        raise Mismatch(f"port {name}: its shape {shape} on {layer} is not the pad pin {instance} {pad_pin}")
    return instance, pad_pin, component[0]


# Read the capacitance from the bond pad's node to the substrate out of the extracted deck, in pF
def bond_pad_capacitance(path):
    scale = {"f": 1e-3, "p": 1.0, "n": 1e3}
    total = 0.0
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[0][0] in "Cc" and "PAD" in fields[1:3]:
            value = re.fullmatch(r"([0-9.eE+-]+)([fpn]?)[fF]?", fields[3])
            if not value:
                sys.exit(f"add nets: ERROR: cannot read the capacitance in '{line.strip()}' of {path}")
            total += float(value.group(1)) * scale.get(value.group(2), 1e12)
    if total <= 0:
        sys.exit(f"add nets: ERROR: {path} has no capacitance on the node PAD")
    return total


def main():
    parser = argparse.ArgumentParser(description="Add the nets without extracted wires to a SPEF, in place")
    parser.add_argument("spef")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--bond-pad", required=True, help="the extracted deck of one bond pad and its bridge")
    args = parser.parse_args()

    units, pins, components, nets = read_def(args.def_file)
    macros = read_lefs(args.lef)
    bond_pad = bond_pad_capacitance(args.bond_pad)
    print(f"add nets: read {args.def_file}, {len(pins)} ports, {len(nets)} nets; bond pad {bond_pad:.6g} pF "
          f"from {args.bond_pad}")

    # Read the SPEF, without a block that an earlier run of this step added
    text = open(args.spef).read()
    if MARK in text:
        text = text[:text.index(MARK)].rstrip("\n") + "\n"
        print(f"add nets: {args.spef} held nets from an earlier run, which are written again")
    header_end = text.find("\n*D_NET")
    if header_end < 0 or "*NAME_MAP" not in text[:header_end]:
        sys.exit(f"add nets: ERROR: {args.spef} has no name map or no *D_NET")
    names = {code: plain(name) for code, name in re.findall(r"^(\*\d+) (\S+)$", text[:header_end], re.M)}
    codes = {name: code for code, name in names.items()}
    extracted = {names.get(name, plain(name)) for name in re.findall(r"^\*D_NET (\S+)", text, re.M)}

    def code(name):
        if plain(name) not in codes:
            raise Mismatch(f"{name} is not in the name map of {args.spef}")
        return codes[plain(name)]

    port_nets = []
    unloaded_nets = []
    problems = []

    # Nets from a port to its pad. The bond pad's capacitance goes on the port, where the bond wire lands, and 0 ohm
    # joins it to the pad pin, because the port's shape is the pad pin. The bridge (7.5 um of five stacked metals,
    # 70 um wide) is about 0.7 mohm by the kit's sheet resistances, far below any wire that the extraction writes.
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND") or plain(pin["net"]) in extracted:
            continue
        try:
            instance, pad_pin, macro = port_pad(name, pin, nets, components, macros, units)
            net = code(pin["net"])
            direction = {"INPUT": "I", "OUTPUT": "O"}.get(pin["direction"], "B")
            node = f"{code(instance)}:{pad_pin}"
            port_nets.append(f"*D_NET {net} {bond_pad:.6g}\n*CONN\n*P {net} {direction}\n"
                             f"*I {node} {direction} *D {macro}\n*CAP\n1 {net} {bond_pad:.6g}\n"
                             f"*RES\n1 {net} {node} 0\n*END\n")
        except Mismatch as error:
            problems.append(str(error))

    # Nets of a single output pin, with neither a load nor a wire
    for name, net in sorted(nets.items()):
        if net["use"] in ("POWER", "GROUND") or plain(name) in extracted \
                or any(connection[0] == "PIN" for connection in net["connections"]):
            continue
        try:
            if len(net["connections"]) != 1 or net["wired"]:
                raise Mismatch(f"net {name} has {len(net['connections'])} pins or a wire but no D_NET")
            instance, pin_name = net["connections"][0]
            macro = components.get(instance, (None,))[0]
            direction = macros.get(macro, {"pins": {}})["pins"].get(pin_name, {}).get("direction")
            if direction != "OUTPUT":
                raise Mismatch(f"net {name} holds only {instance} {pin_name}, which is no output ({direction})")
            unloaded_nets.append(f"*D_NET {code(name)} 0\n*CONN\n*I {code(instance)}:{pin_name} O *D {macro}\n*END\n")
        except Mismatch as error:
            problems.append(str(error))

    if problems:
        for problem in problems[:20]:
            print(f"add nets: ERROR: {problem}")
        sys.exit(f"add nets: ERROR: {len(problems)} nets cannot be added to {args.spef}")

    # Write the block after the extracted nets, and replace the SPEF whole
    block = [
        f"{MARK}, added from {os.path.basename(args.def_file)} and the kit's views by scripts/spef_add_nets.py.",
        f"// {len(port_nets)} port nets: each port's pin is its pad's pin itself, so no wire joins them and the",
        "// resistor between the two is 0 ohm. The capacitance on the port is the bond pad and its bridge, which the",
        "// GDS merge draws outside the pad and which neither the DEF nor the pad's Liberty holds. Extracted from the",
        f"// kit's bond pad cell, it is {bond_pad:.6g} pF to the substrate at the typical corner, scaled with every",
        "// other capacitance in the slow and fast SPEF.",
        f"// {len(unloaded_nets)} unloaded nets: one output pin each, with no load and no wire, so no capacitance",
        "// beyond the pin's own.",
    ]
    temporary = f"{args.spef}.adding"
    with open(temporary, "w") as output:
        output.write(text)
        output.write("\n" + "\n".join(block) + "\n")
        for entry in port_nets + unloaded_nets:
            output.write("\n" + entry)
    os.replace(temporary, args.spef)
    print(f"add nets: {len(port_nets)} port nets at {bond_pad:.6g} pF and {len(unloaded_nets)} unloaded nets added "
          f"to {args.spef}, beside its {len(extracted)} extracted nets")


if __name__ == "__main__":
    main()
