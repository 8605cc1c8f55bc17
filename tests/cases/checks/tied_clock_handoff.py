#!/usr/bin/env python3
# Hand-off views with one register clock held by a tie cell

import argparse
import os
import re
import sys


def spef_names(text):
    header_end = text.find("\n*D_NET")
    return {name.replace("\\", ""): code for code, name in re.findall(r"^(\*\d+) (\S+)$", text[:header_end], re.M)}


def net_section(text, code, source):
    match = re.search(rf"^\*D_NET {re.escape(code)} .*?^\*END\n", text, re.M | re.S)
    if match is None:
        sys.exit(f"tied clock handoff: {code} has no *D_NET in {source}")
    return match


# Take the register's clock pin off its clock net, leaving the wire behind as an open end
def drop_pin(section, pin, net_code):
    nodes = [int(node) for node in re.findall(rf"{re.escape(net_code)}:(\d+)\b", section)]
    open_end = f"{net_code}:{max(nodes, default=0) + 1}"
    section = re.sub(rf"^\*I {re.escape(pin)} .*\n", "", section, flags=re.M)
    return re.sub(rf"{re.escape(pin)}(?=\s)", open_end, section)


# Put the pin on the tie net, wired to the tie cell's output
def add_pin(section, pin, cell, source):
    driver = re.search(r"^\*I (\S+) O ", section, re.M)
    if driver is None:
        sys.exit(f"tied clock handoff: the tie net has no driver in {source}")
    counts = {}
    for part in ("CAP", "RES"):
        block = re.search(rf"^\*{part}\n(.*?)(?=^\*)", section, re.M | re.S)
        counts[part] = len(block.group(1).splitlines()) if block else 0
    section = section.replace("\n*CAP\n", f"\n*I {pin} I *D {cell}\n*CAP\n", 1)
    section = section.replace("\n*RES\n", f"\n{counts['CAP'] + 1} {pin} 0\n*RES\n", 1)
    return section.replace("\n*END\n", f"\n{counts['RES'] + 1} {driver.group(1)} {pin} 20\n*END\n", 1)


def rewrite_spef(source, target, register, clock_net, tie_net, cell):
    text = open(source).read()
    names = spef_names(text)
    for name in (register, clock_net, tie_net):
        if name not in names:
            sys.exit(f"tied clock handoff: {name} is not in the name map of {source}")
    pin = f"{names[register]}:CLK"
    for code, change in ((names[clock_net], lambda section: drop_pin(section, pin, names[clock_net])),
                         (names[tie_net], lambda section: add_pin(section, pin, cell, source))):
        match = net_section(text, code, source)
        text = text[:match.start()] + change(match.group(0)) + text[match.end():]
    if text.count(pin) != 3:
        sys.exit(f"tied clock handoff: {pin} appears {text.count(pin)} times in the new {target}, not 3")
    open(target, "w").write(text)
    print(f"tied clock handoff: wrote {target}")


# Find an instance's declaration in the netlist: its start, end and cell
def instance(netlist, name, source):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    found = re.search(rf"^ *(\S+) {re.escape(escaped)}\s*\(", netlist, re.M)
    if found is None:
        sys.exit(f"tied clock handoff: no instance {name} in {source}")
    return found.start(), netlist.index(");", found.start()), found.group(1), escaped


# Clock a register from a tie net in the netlist and in each corner's parasitics
def move_clock(netlist, spefs, source, register, tie_net):
    start, end, cell, _ = instance(netlist, register, source)
    clock = re.search(r"\.CLK\((\S+?)\s*\)", netlist[start:end])
    if clock is None:
        sys.exit(f"tied clock handoff: {register} has no CLK pin")
    clock_net = clock.group(1).lstrip("\\")
    netlist = netlist[:start] + netlist[start:end].replace(clock.group(0), f".CLK({tie_net})") + netlist[end:]
    print(f"tied clock handoff: {cell} {register} clocked by {tie_net} in place of {clock_net}")
    for corner_source, target in spefs:
        rewrite_spef(corner_source, target, register, clock_net, tie_net, cell)
    return netlist


# Give an instance another name in the netlist and in each corner's parasitics
def rename(netlist, spefs, source, old_name, new_name):
    start, end, cell, escaped = instance(netlist, old_name, source)
    netlist = netlist[:start] + netlist[start:end].replace(escaped, new_name, 1) + netlist[end:]
    print(f"tied clock handoff: {cell} {old_name} renamed {new_name}")
    for corner_source, target in spefs:
        text = open(corner_source).read()
        code = spef_names(text).get(old_name)
        if code is None:
            sys.exit(f"tied clock handoff: {old_name} is not in the name map of {corner_source}")
        text = re.sub(rf"^{re.escape(code)} \S+$", f"{code} {new_name}", text, count=1, flags=re.M)
        open(target, "w").write(text)
        print(f"tied clock handoff: wrote {target}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Copy hand-off views with one register clock held by a tie cell.")
    parser.add_argument("handoff")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--move", nargs=2, metavar=("REGISTER", "TIE_NET"), help="clock a register from a tie net")
    change.add_argument("--rename", nargs=2, metavar=("SPARE", "NAME"), help="rename a spare flop")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    # Link every view but the netlist and the parasitics, which are written anew
    spefs = []
    for name in sorted(os.listdir(arguments.handoff)):
        source = os.path.join(arguments.handoff, name)
        target = os.path.join(arguments.output, name)
        if os.path.lexists(target):
            os.remove(target)
        if re.fullmatch(r"paut_chip_\w+\.spef", name):
            spefs.append((source, target))
        elif name != "paut_chip_logic.v":
            os.symlink(os.path.abspath(source), target)

    # Change the netlist and the parasitics
    source = os.path.join(arguments.handoff, "paut_chip_logic.v")
    netlist = open(source).read()
    if arguments.move:
        netlist = move_clock(netlist, spefs, source, *arguments.move)
    else:
        netlist = rename(netlist, spefs, source, *arguments.rename)
    open(os.path.join(arguments.output, "paut_chip_logic.v"), "w").write(netlist)
    print(f"tied clock handoff: wrote {arguments.output}/paut_chip_logic.v")


if __name__ == "__main__":
    main()
