#!/usr/bin/env python3
# Spare check probes

import argparse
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


def main():
    parser = argparse.ArgumentParser(description="run the spare checks on layouts broken on purpose")
    parser.add_argument("def_file")
    parser.add_argument("--group", required=True, help="the group to take out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--reach", nargs=argparse.REMAINDER, required=True,
                        help="the reach check's options, then --list and the list's options")
    arguments = parser.parse_args()
    split = arguments.reach.index("--list")
    reach_options, list_options = arguments.reach[:split], arguments.reach[split + 1:]
    os.makedirs(arguments.work, exist_ok=True)
    text = open(arguments.def_file).read()
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        print("spare probe: ERROR: the DEF has no COMPONENTS")
        return 2

    # Take one group's cells out of the components: the reach check must fail
    kept = []
    removed = 0
    for line in components.group(2).split("\n"):
        if re.match(rf"^\s*- spare_{arguments.group}_\S+ ", line):
            removed += 1
        else:
            kept.append(line)
    if removed == 0:
        print(f"spare probe: ERROR: no cell of group {arguments.group}")
        return 2
    body = f"COMPONENTS {int(components.group(1)) - removed} ;\n" + "\n".join(kept)
    without_group = os.path.join(arguments.work, f"without_group_{arguments.group}.def")
    open(without_group, "w").write(text[:components.start()] + body + text[components.end(2):])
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


if __name__ == "__main__":
    sys.exit(main())
