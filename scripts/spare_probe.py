#!/usr/bin/env python3
# Spare check probes

import argparse
import csv
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command):
    print(f"spare probe: {' '.join(os.path.basename(word) if word.endswith('.py') else word for word in command[:3])} ...")
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.rstrip().split("\n")
    for line in lines[-4:]:
        print(f"  {line}")
    return result.returncode, result.stdout


def remove_components(text, components, pattern, kept_names=()):
    """Return the DEF without the components whose names match, and how many went."""
    kept = []
    removed = 0
    for line in components.group(2).split("\n"):
        match = re.match(rf"^\s*- ({pattern}) ", line)
        if match and match.group(1) not in kept_names:
            removed += 1
        else:
            kept.append(line)
    body = f"COMPONENTS {int(components.group(1)) - removed} ;\n" + "\n".join(kept)
    return text[:components.start()] + body + text[components.end(2):], removed


def main():
    parser = argparse.ArgumentParser(description="run the spare checks on layouts broken on purpose")
    parser.add_argument("def_file")
    parser.add_argument("--group", required=True, help="the group to take out")
    parser.add_argument("--type", help="with --edit, take out only the group's free spares of this type")
    parser.add_argument("--edit", help="a revision's edit: probe the checks of the revision's free and used spares")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reach", nargs=argparse.REMAINDER, required=True,
                        help="the reach check's options, then --list and the list's options")
    arguments = parser.parse_args()
    split = arguments.reach.index("--list")
    reach_options, list_options = arguments.reach[:split], arguments.reach[split + 1:]
    if arguments.edit:
        return probe_revision(arguments, reach_options, list_options)
    os.makedirs(arguments.work, exist_ok=True)
    text = open(arguments.def_file).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print("spare probe: ERROR: the DEF has no COMPONENTS")
        return 2

    # Take one group's cells out of the components: the reach check must fail
    probe_text, removed = remove_components(text, components, rf"spare_{arguments.group}_\S+")
    if removed == 0:
        print(f"spare probe: ERROR: no cell of group {arguments.group}")
        return 2
    without_group = os.path.join(arguments.work, f"without_group_{arguments.group}.def")
    open(without_group, "w").write(probe_text)
    print(f"spare probe: {removed} cells of group {arguments.group} taken out in {without_group}")
    code, output = run([sys.executable, os.path.join(HERE, "spare_reach.py"), without_group] + reach_options)
    reach_caught = code == 1 and "FAIL" in output

    # Take one spare input off its tie: the list's tie check must fail
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    match = re.search(rf"^(\s*- spare_{arguments.group}_tie_\d+ .*?)( \( spare_{arguments.group}_\w+? \w+ \))", nets.group(1),
                      re.M) if nets else None
    if not match:
        print(f"spare probe: ERROR: no tie net of group {arguments.group}")
        return 2
    start = nets.start(1) + match.start(2)
    floating = os.path.join(arguments.work, f"floating_input_{arguments.group}.def")
    open(floating, "w").write(text[:start] + text[start + len(match.group(2)):])
    print(f"spare probe: {match.group(2).strip()} taken off its tie in {floating}")
    code, output = run([sys.executable, os.path.join(HERE, "spare_list.py"), floating] + list_options
                       + ["--output", os.path.join(arguments.work, "floating_input.csv")])
    tie_caught = code == 1 and "floats" in output

    print(f"spare probe: {'PASS' if reach_caught else 'FAIL'}: the reach check fails without group {arguments.group}")
    print(f"spare probe: {'PASS' if tie_caught else 'FAIL'}: the spare list fails on a floating input")
    return 0 if reach_caught and tie_caught else 1


def probe_revision(arguments, reach_options, list_options):
    """See the revision's checks fail: free spares of one type gone, an unlisted spare used, a listed one unused."""
    if not arguments.type:
        print("spare probe: ERROR: a revision's probe needs --type")
        return 2
    os.makedirs(arguments.work, exist_ok=True)
    text = open(arguments.def_file).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        print("spare probe: ERROR: the DEF has no COMPONENTS or NETS")
        return 2
    with open(arguments.edit) as file:
        edit = [row for row in csv.reader(line for line in file if not line.startswith("#"))][1:]
    listed = {row[0] for row in edit if re.match(r"^spare_\d+_", row[0])}
    joined = [row[2] for row in edit if row[0] in listed and row[2] in text]
    if not edit or not joined:
        print(f"spare probe: ERROR: {arguments.edit} lists no spare pin on a net of the layout")
        return 2
    reach = [sys.executable, os.path.join(HERE, "spare_reach.py")]
    reach_options = reach_options + ([] if "--free" in reach_options else ["--free"])
    spare_list = [sys.executable, os.path.join(HERE, "spare_list.py")]
    kind = rf"spare_{arguments.group}_{re.escape(arguments.type)}_\d+"

    # Take the group's free spares of one type out: the reach check must fail on that type
    probe_text, removed = remove_components(text, components, kind, listed)
    if removed == 0:
        print(f"spare probe: ERROR: no free {arguments.type} in group {arguments.group}")
        return 2
    without_type = os.path.join(arguments.work, f"without_{arguments.type}_{arguments.group}.def")
    open(without_type, "w").write(probe_text)
    print(f"spare probe: {removed} free {arguments.type} of group {arguments.group} taken out in {without_type}")
    code, output = run(reach + [without_type] + reach_options)
    removed_caught = code == 1 and f"FAIL: {arguments.type}:" in output

    # Move one free spare's input from its tie onto a net that the edit joins: the list must fail, as it is used but
    # not listed, and the reach must fail too, as it is no longer free
    match = re.search(rf"^\s*- spare_{arguments.group}_tie_\d+ [^;]*?( \( ({kind}) (\w+) \))", nets.group(1), re.M)
    target = re.search(rf"^\s*- {re.escape(joined[0])}(?= )", nets.group(1), re.M)
    if not match or match.group(2) in listed or not target:
        print(f"spare probe: ERROR: no free {arguments.type} of group {arguments.group} on a tie, "
              f"or no net {joined[0]}")
        return 2
    pin = match.group(1)
    cut = nets.start(1) + match.start(1)
    paste = nets.start(1) + target.end()
    moved_text = text[:paste] + pin + text[paste:cut] + text[cut + len(pin):]
    moved = os.path.join(arguments.work, f"moved_input_{arguments.group}.def")
    open(moved, "w").write(moved_text)
    print(f"spare probe: {pin.strip()} moved from its tie onto {joined[0]} in {moved}")
    code, output = run(spare_list + [moved] + list_options + ["--edit", arguments.edit, "--output",
                                                              os.path.join(arguments.work, "moved_input.csv")])
    unlisted_caught = code == 1 and f"{match.group(2)} is used, or broken, but the edit does not list it" in output
    code, output = run(reach + [moved] + reach_options)
    used_caught = code == 1 and f"FAIL: {arguments.type}:" in output

    # List that spare in a copy of the edit, on the intact layout: the list must fail, as it is not used
    extra_edit = os.path.join(arguments.work, "edit_with_unused_spare.csv")
    with open(extra_edit, "w") as file:
        file.write(f"# {arguments.edit} with {match.group(2)}/{match.group(3)} added\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["instance", "pin", "net"])
        writer.writerows(edit + [[match.group(2), match.group(3), joined[0]]])
    print(f"spare probe: {match.group(2)}/{match.group(3)} listed on {joined[0]} in {extra_edit}")
    code, output = run(spare_list + [arguments.def_file] + list_options + ["--edit", extra_edit, "--output",
                                                                           os.path.join(arguments.work, "unused.csv")])
    unused_caught = code == 1 and f"{match.group(2)} is listed in the edit but tied and open" in output

    verdicts = [
        (removed_caught, f"the reach check fails on {arguments.type} without group {arguments.group}'s free ones"),
        (unlisted_caught, f"the spare list fails on {match.group(2)} used but not in the edit"),
        (used_caught, f"the reach check fails on {arguments.type} with {match.group(2)} used"),
        (unused_caught, f"the spare list fails on {match.group(2)} in the edit but left on its ties"),
    ]
    for caught, label in verdicts:
        print(f"spare probe: {'PASS' if caught else 'FAIL'}: {label}")
    return 0 if all(caught for caught, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
