#!/usr/bin/env python3
# SPEF with one net left out

import re
import sys


def main(source, net, target):
    text = open(source).read()
    header_end = text.find("\n*D_NET")
    names = {name.replace("\\", ""): code for code, name in re.findall(r"^(\*\d+) (\S+)$", text[:header_end], re.M)}
    code = names.get(net, net)

    # Cut the net's section, from its *D_NET line to the next one or the end
    match = re.search(rf"^\*D_NET {re.escape(code)} .*?(?=^\*D_NET |^// |\Z)", text, re.M | re.S)
    if match is None:
        sys.exit(f"spef without net: {net} ({code}) has no *D_NET in {source}")
    with open(target, "w") as output:
        output.write(text[:match.start()] + text[match.end():])
    print(f"spef without net: wrote {target}, {source} without the {match.group(0).count(chr(10))} lines of {net} "
          f"({code})")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without_net.py SPEF NET OUTPUT")
    main(*sys.argv[1:])
