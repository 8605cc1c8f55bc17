#!/usr/bin/env python3
# Routed nets spliced between DEF files

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_sections(path):
    """Split a DEF into its text and, for each section, the statements by name."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    sections = {}
    section = None
    current = None
    for number, line in enumerate(lines):
        head = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) (\d+) ;", line)
        if head:
            section = head.group(1)
            sections[section] = {"start": number, "statements": {}, "order": []}
            continue
        if section and line.startswith(f"END {section}"):
            sections[section]["end"] = number
            section = None
            continue
        if section is None:
            continue
        start = re.match(r"^\s*- (\S+)", line)
        if start and current is None:
            current = [plain(start.group(1)), number]
        if current is None:
            raise Unreadable(f"{path}:{number + 1}: text outside a statement in {section}")
        if line.rstrip().endswith(";"):
            name, first = current
            if name in sections[section]["statements"]:
                raise Unreadable(f"{path}: {section} holds {name} twice")
            sections[section]["statements"][name] = (first, number)
            sections[section]["order"].append(name)
            current = None
    for name in ("COMPONENTS", "NETS"):
        if name not in sections or "end" not in sections[name]:
            raise Unreadable(f"{path}: no complete {name} section")
    return lines, sections


def statement(lines, sections, section, name):
    first, last = sections[section]["statements"][name]
    return lines[first:last + 1]


def connections(text):
    head = " ".join(text).split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def read_names(path):
    try:
        return [plain(line.strip()) for line in open(path) if line.strip()]
    except OSError as error:
        raise Unreadable(f"{path}: {error}")


def splice(arguments):
    changed = read_names(arguments.changed)
    lines, sections = read_sections(arguments.edit)
    routed_lines, routed = read_sections(arguments.routed)
    print(f"splice: {len(changed)} changed nets from {arguments.routed} into {arguments.edit}")

    # Take each changed net's statement from the routed file, with the same connections
    replace = {}
    for name in changed:
        if name not in sections["NETS"]["statements"]:
            raise Unreadable(f"{arguments.edit} has no net {name}")
        if name not in routed["NETS"]["statements"]:
            raise Unreadable(f"{arguments.routed} has no regular net {name}")
        old = statement(lines, sections, "NETS", name)
        new = statement(routed_lines, routed, "NETS", name)
        if connections(old) != connections(new):
            raise Unreadable(f"{name} connects other pins in the two files")
        routing = sum(1 for line in new if re.search(r"\b(ROUTED|NEW)\b", line))
        print(f"splice: {name}, {len(connections(new))} pins, {routing} routing statements")
        replace[sections["NETS"]["statements"][name][0]] = (sections["NETS"]["statements"][name][1], new)

    # Write the edited DEF with the new wiring in place
    output = []
    number = 0
    while number < len(lines):
        if number in replace:
            last, new = replace[number]
            output.extend(new)
            number = last + 1
            continue
        output.append(lines[number])
        number += 1
    with open(arguments.output, "w") as file:
        file.write("\n".join(output))
    print(f"splice: wrote {arguments.output}")
    return 0


def compare(arguments):
    changed = set(read_names(arguments.changed))
    start_lines, start = read_sections(arguments.start)
    final_lines, final = read_sections(arguments.final)
    problems = []

    # Compare every statement of each section by name
    differ = {}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        before = start.get(section, {"statements": {}})["statements"]
        after = final.get(section, {"statements": {}})["statements"]
        names = set(before) | set(after)
        differ[section] = sorted(name for name in names
                                 if name not in before or name not in after
                                 or statement(start_lines, start, section, name)
                                 != statement(final_lines, final, section, name))
        print(f"compare: {section}, {len(names)} statements, {len(differ[section])} differ")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if differ[section]:
            problems.append(f"{len(differ[section])} {section} statements differ, such as {differ[section][:5]}")

    # Allow only the changed nets to differ, and list any changed net that kept its text
    unexpected = sorted(set(differ["NETS"]) - changed)
    if unexpected:
        problems.append(f"{len(unexpected)} nets outside the change differ, such as {unexpected[:10]}")
    same = sorted(changed - set(differ["NETS"]))
    for name in same:
        print(f"compare: the changed net {name} reads the same in both files")
    for name in sorted(changed & set(differ["NETS"])):
        print(f"compare: {name} differs")

    # Compare the text outside the sections
    def outside(lines, sections):
        kept = []
        skip = [(section["start"], section["end"]) for section in sections.values()]
        for number, line in enumerate(lines):
            if any(first <= number <= last for first, last in skip):
                continue
            if line.startswith("#") or re.match(r"^(NETS|COMPONENTS|SPECIALNETS|PINS|BLOCKAGES) \d+ ;", line):
                continue
            kept.append(line)
        return kept

    if outside(start_lines, start) != outside(final_lines, final):
        problems.append("the text outside the sections differs")
    for problem in problems:
        print(f"compare: FAIL: {problem}")
    if problems:
        return 1
    print(f"compare: PASS, only the {len(changed & set(differ['NETS']))} changed nets differ from {arguments.start}")
    return 0


def probe(arguments):
    changed = set(read_names(arguments.changed))
    lines, sections = read_sections(arguments.final)

    # Move one routing point of the first held net with wires by one Metal2 track
    for name in sections["NETS"]["order"]:
        if name in changed:
            continue
        first, last = sections["NETS"]["statements"][name]
        for number in range(first, last + 1):
            match = re.search(r"(ROUTED|NEW) (\S+) \( (\d+) ", lines[number])
            if match:
                moved = int(match.group(3)) + 480
                lines[number] = lines[number][:match.start(3)] + str(moved) + lines[number][match.end(3):]
                break
        else:
            continue
        break
    else:
        raise Unreadable(f"{arguments.final} has no routed net outside the change")
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"probe: moved a routing point of {name} in {arguments.output}")

    # Expect the comparison to fail on that net alone
    arguments.final = arguments.output
    if compare(arguments) == 0:
        print("probe: FAIL, the comparison passed a DEF with a held net moved")
        return 1
    print(f"probe: PASS, the comparison fails on the moved net {name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="splice changed nets' wiring into a DEF, or compare two DEFs by net")
    commands = parser.add_subparsers(dest="command", required=True)
    join = commands.add_parser("splice")
    join.add_argument("--edit", required=True, help="the edited DEF, whose changed nets have no wires")
    join.add_argument("--routed", required=True, help="the DEF in which the changed nets were routed")
    join.add_argument("--changed", required=True, help="the changed nets, one a line")
    join.add_argument("--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--start", required=True)
    check.add_argument("--final", required=True)
    check.add_argument("--changed", required=True)
    moved = commands.add_parser("probe", help="see the comparison fail on a copy with one held net moved")
    moved.add_argument("--start", required=True)
    moved.add_argument("--final", required=True)
    moved.add_argument("--changed", required=True)
    moved.add_argument("--output", required=True, help="the copy to write")
    arguments = parser.parse_args()
    try:
        return {"splice": splice, "compare": compare, "probe": probe}[arguments.command](arguments)
    except Unreadable as error:
        print(f"splice: ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
